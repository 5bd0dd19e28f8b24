// Three-stage reset synchronizer giving the logic reset and the earlier port reset.
module lpm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst,
  output logic rst_port
);

  // Plain flops sample the pin, because the scan flops of the library have no asynchronous reset.
  logic first_stage_n;
  logic second_stage_n;
  logic third_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= rst_n_pin;
    second_stage_n <= first_stage_n;
    third_stage_n <= second_stage_n;
  end

  // OUTPUTS
  assign rst = ~third_stage_n;
  assign rst_port = ~(second_stage_n & third_stage_n);

endmodule
