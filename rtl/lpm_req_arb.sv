// Request arbiter that moves engine node requests onto the four channels.
module lpm_req_arb #(parameter int ENGINES = 4) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_port,
  input  logic                      scan_en,
  input  logic                      epoch,
  input  logic [ENGINES-1:0]        eng_valid,
  input  logic [ENGINES-1:0][27:0]  eng_node,
  input  logic [ENGINES-1:0][1:0]   eng_channel,
  input  logic [ENGINES-1:0][6:0]   eng_context,
  output logic [ENGINES-1:0]        eng_ready,
  output logic [3:0]                ch_req_valid,
  input  logic [3:0]                ch_req_ready,
  output logic [3:0][31:0]          ch_req_addr,
  output logic [3:0][15:0]          ch_req_tag
);

  localparam int NODE_BITS = lpm_pkg::NODE_INDEX_BITS;
  localparam int ENTRY_BITS = NODE_BITS + lpm_pkg::ENGINE_BITS + lpm_pkg::CONTEXT_BITS;   // {node, engine, context}

  logic [3:0][ENGINES-1:0] grant;   // channel by engine

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [ENGINES-1:0]    request;
    logic [ENGINES-1:0]    masked;
    logic [ENGINES-1:0]    candidates;
    logic [ENGINES-1:0]    last_grant;
    logic [ENGINES-1:0]    priority_mask;   // engines after the last one granted
    logic [ENTRY_BITS-1:0] offered;
    logic                  hold;
    logic                  out_valid;
    logic                  skid_valid;
    logic [ENTRY_BITS-1:0] out_entry;
    logic [ENTRY_BITS-1:0] skid_entry;

    // ROUND-ROBIN OVER ENGINES
    // A request is granted only while the skid is empty, so the grant never waits for ch_req_ready.
    for (genvar e = 0; e < ENGINES; e++) begin : g_request
      assign request[e] = eng_valid[e] & (eng_channel[e] == 2'(c)) & ~skid_valid;
    end

    assign priority_mask = ~(last_grant | (last_grant - ENGINES'(1)));
    assign masked = request & priority_mask;
    assign candidates = (|masked) ? masked : request;
    assign grant[c] = candidates & (~candidates + ENGINES'(1));

    always_ff @(posedge clk) begin
      if (rst) begin
        last_grant <= '0;
      end else if (|request) begin
        last_grant <= grant[c];
      end
    end

    always_comb begin
      offered = '0;
      for (int e = 0; e < ENGINES; e++) begin
        offered = offered | ({ENTRY_BITS{grant[c][e]}} & {eng_node[e], 2'(e), eng_context[e]});
      end
    end

    // OUTPUT REGISTER AND SKID
    // ch_req_ready reaches only hold, which enables the output register and sets the two valid bits.
    assign hold = out_valid & ~ch_req_ready[c];

    always_ff @(posedge clk) begin
      if (rst_port) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= hold | skid_valid | (|grant[c]);
        skid_valid <= hold & (skid_valid | (|grant[c]));
      end
    end

    // The skid copies every grant while it is empty, which keeps ch_req_ready off its clock enable.
    logic skid_load;
    logic skid_clock;

    assign skid_load = !skid_valid && (|grant[c]);

    lpm_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_entry <= offered;
    end

    always_ff @(posedge clk) begin
      if (!hold) begin
        out_entry <= skid_valid ? skid_entry : offered;
      end
    end

    // PINS
    assign ch_req_valid[c] = out_valid;
    assign ch_req_addr[c] = {4'b0000, out_entry[ENTRY_BITS-1 -: NODE_BITS]};
    assign ch_req_tag[c] = {6'b000000, epoch, out_entry[lpm_pkg::ENGINE_BITS + lpm_pkg::CONTEXT_BITS - 1:0]};
  end

  // GRANT TO ENGINES
  always_comb begin
    eng_ready = '0;
    for (int c = 0; c < 4; c++) begin
      eng_ready = eng_ready | grant[c];
    end
  end

endmodule
