// Control port on clk_cfg, the host side of the four-phase handshake with the core registers.
module lpm_cfg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  // HOST
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE
  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,          // clk_core register, synchronized here
  input  logic [31:0] core_rdata         // held while core_ack is high
);

  logic        host_req;
  logic        host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        acknowledge;
  logic        start;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst_port) begin
      host_req <= 1'b0;
    end else begin
      host_req <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    host_write <= cfg_write;
    host_addr <= cfg_addr;
    host_wdata <= cfg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  lpm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (acknowledge)
  );

  // REQUEST TOWARDS THE CORE
  // A transfer starts only once the core acknowledge is low, so an acknowledge left over from a
  // transfer abandoned by a clk_cfg reset is never taken for the new one.
  assign start = host_req && !core_req && !cfg_ack && !acknowledge && !rst_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_req <= 1'b0;
    end else if (start) begin
      core_req <= 1'b1;
    end else if (acknowledge) begin
      core_req <= 1'b0;
    end
  end

  // The core samples these after its synchronized request rises, and they change only at the next start.
  always_ff @(posedge clk) begin
    if (start) begin
      core_write <= host_write;
      core_addr <= host_addr;
      core_wdata <= host_wdata;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  // cfg_ack falls once the host has dropped cfg_req and the core has dropped its acknowledge.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      cfg_ack <= 1'b0;
    end else if (core_req && acknowledge) begin
      cfg_ack <= 1'b1;
    end else if (!host_req && !acknowledge) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      cfg_rdata <= '0;
    end else if (core_req && acknowledge) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
