// Parser-to-classifier header bus carried across the slice in two register stages.
module lpm_passthru (
  input  logic         clk,
  input  logic         rst_port,
  input  logic [511:0] in_data,
  input  logic [23:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [23:0]  out_ctrl
);

  logic [511:0] stage_one_data;
  logic [23:0]  stage_one_ctrl;
  logic [511:0] stage_two_data;
  logic [23:0]  stage_two_ctrl;

  // STAGE ONE
  always_ff @(posedge clk) begin
    stage_one_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      stage_one_ctrl <= '0;
    end else begin
      stage_one_ctrl <= in_ctrl;
    end
  end

  // STAGE TWO
  always_ff @(posedge clk) begin
    stage_two_data <= stage_one_data;
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      stage_two_ctrl <= '0;
    end else begin
      stage_two_ctrl <= stage_one_ctrl;
    end
  end

  assign out_data = stage_two_data;
  assign out_ctrl = stage_two_ctrl;

endmodule
