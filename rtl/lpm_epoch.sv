// Reset epoch of the node tags, toggled by a clk_core reset that follows a request transfer.
module lpm_epoch (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] ch_req_valid,
  input  logic [3:0] ch_req_ready,
  output logic       epoch
);

  logic sent;
  logic transfer;

  assign transfer = |(ch_req_valid & ch_req_ready);

  // Neither flop has a reset, so the epoch survives the reset that it marks, and any power-up value is
  // correct. The ports are closed once stage 3 of the synchronizer asserts, so no transfer sets the
  // flag again inside the reset, and a second reset with no request between keeps the epoch.
  always_ff @(posedge clk) begin
    if (rst && sent) begin
      epoch <= ~epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && sent) begin
      sent <= 1'b0;
    end else if (transfer) begin
      sent <= 1'b1;
    end
  end

endmodule
