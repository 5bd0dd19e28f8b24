// Response crossbar that steers node responses from the four channels to the walk engines.
module lpm_rsp_xbar #(
  parameter int ENGINES = 4,
  parameter int DROP_BITS = (ENGINES < 4) ? 8 : 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_port,
  input  logic                      scan_en,
  input  logic                      epoch,
  input  logic [3:0]                ch_rsp_valid,
  output logic [3:0]                ch_ready,         // port open and second entry empty, through one gate
  input  logic [3:0][511:0]         ch_rsp_data,
  input  logic [3:0][15:0]          ch_rsp_tag,
  output logic [ENGINES-1:0]        eng_valid,
  output logic [ENGINES-1:0][6:0]   eng_context,
  output logic [ENGINES-1:0][310:0] eng_node,
  input  logic [ENGINES-1:0]        eng_ready,        // registered in the engine
  output logic [DROP_BITS-1:0]      drop_events,      // per channel: other epoch, then engine >= ENGINES if fewer than four
  output logic [3:0]                ch_rsp_taken      // per channel: response taken in the cycle before
);

  localparam int NODE_BITS = lpm_pkg::STEERED_BITS;
  localparam int ENTRY_TAG_BITS = lpm_pkg::ENGINE_BITS + lpm_pkg::CONTEXT_BITS;
  localparam logic [3:0] ENGINE_PRESENT = 4'((1 << ENGINES) - 1);

  logic [3:0]                           push;
  logic [3:0]                           push_current;   // taken and of the current epoch
  logic [3:0]                           stale;          // taken and of the other epoch
  logic [3:0]                           pop;
  logic [3:0]                           drop;
  logic [3:0]                           head_valid;
  logic [3:0]                           spare_valid;
  logic [3:0]                           spare_valid_next;
  logic [3:0][NODE_BITS-1:0]            head_node;
  logic [3:0][ENTRY_TAG_BITS-1:0]       head_tag;   // engine and context only
  logic [3:0][1:0]                      head_engine;
  logic [ENGINES-1:0][3:0]              grant;      // engine by channel
  logic [3:0][ENGINES-1:0]              grant_by_channel;

  // INPUT SKIDS
  // The head always holds the oldest entry, so the steering muxes see a flop output and nothing else.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic                      head_load;
    logic                      spare_load;
    logic                      head_clock;
    logic                      spare_clock;
    logic [NODE_BITS-1:0]      used_node;
    logic [NODE_BITS-1:0]      node_q;
    logic [ENTRY_TAG_BITS-1:0] tag_q;
    logic [NODE_BITS-1:0]      spare_node;
    logic [ENTRY_TAG_BITS-1:0] spare_tag;

    assign used_node = {ch_rsp_data[c][315:288], ch_rsp_data[c][283:256], ch_rsp_data[c][255:128], ch_rsp_data[c][126:0]};

    assign push[c] = ch_rsp_valid[c] & ch_ready[c];
    assign stale[c] = push[c] & (ch_rsp_tag[c][lpm_pkg::TAG_EPOCH_BIT] ^ epoch);
    assign push_current[c] = push[c] & ~stale[c];

    // A response of the other epoch is written like any other, but its valid bit stays clear, so the
    // data clock enables and the steering keep their logic. Ready follows the second entry's valid bit,
    // so such a response costs the channel no cycle.
    assign head_load = (~head_valid[c] | pop[c]) & (spare_valid[c] | push[c]);
    assign spare_load = push[c] & head_valid[c] & ~pop[c];
    assign spare_valid_next[c] = (spare_valid[c] | (spare_load & push_current[c])) & ~pop[c];

    lpm_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    lpm_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (spare_clock)
    );

    always_ff @(posedge head_clock) begin
      if (spare_valid[c]) begin
        node_q <= spare_node;
        tag_q <= spare_tag;
      end else begin
        node_q <= used_node;
        tag_q <= ch_rsp_tag[c][ENTRY_TAG_BITS-1:0];
      end
    end

    always_ff @(posedge spare_clock) begin
      spare_node <= used_node;
      spare_tag <= ch_rsp_tag[c][ENTRY_TAG_BITS-1:0];
    end

    assign head_node[c] = node_q;
    assign head_tag[c] = tag_q;
    assign head_engine[c] = tag_q[lpm_pkg::TAG_ENGINE_LSB +: lpm_pkg::ENGINE_BITS];
  end

  // SKID CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      spare_valid <= '0;
    end else begin
      head_valid <= (head_valid & ~pop) | spare_valid | push_current;
      spare_valid <= spare_valid_next;
    end
  end

  // PORT OPEN AND READY
  // Ready is low while the second entry holds a current response, and in the cycle after one with
  // rst_port asserted. It comes from two registers through one gate, so that the long path from
  // ch_rsp_valid still ends at the second entry's valid register. The port-open registers keep the
  // name of the ready registers that they replace, ch_rsp_ready.
  logic [3:0] ch_rsp_ready;   // port open: rst_port delayed by one cycle

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ch_rsp_ready <= '0;
    end else begin
      ch_rsp_ready <= '1;
    end
  end

  assign ch_ready = ch_rsp_ready & ~spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_rsp_taken <= '0;
    end else begin
      ch_rsp_taken <= push;
    end
  end

  // TAG CHECK
  for (genvar c = 0; c < 4; c++) begin : g_check
    assign drop[c] = head_valid[c] & ~ENGINE_PRESENT[head_engine[c]];
    assign pop[c] = drop[c] | (|grant_by_channel[c]);
  end

  // An epoch drop is counted in the cycle in which the response is taken, and a drop by engine number two
  // cycles later, so the two kinds keep separate bits to avoid losing one when they meet on a channel. With
  // four engines every engine number exists, and only the epoch drops are counted.
  if (ENGINES < 4) begin : g_drop_events
    logic [3:0] drop_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        drop_q <= '0;
      end else begin
        drop_q <= drop;
      end
    end

    assign drop_events = {drop_q, stale};
  end else begin : g_stale_events
    assign drop_events = stale;
  end

  // ROUND-ROBIN AND STEERING PER ENGINE
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [3:0]           request;
    logic [3:0]           masked;
    logic [3:0]           candidates;
    logic [3:0]           last_grant;
    logic [3:0]           priority_mask;   // channels after the last one granted
    logic [NODE_BITS-1:0] node;
    logic [6:0]           steered_context;

    for (genvar c = 0; c < 4; c++) begin : g_request
      assign request[c] = head_valid[c] & (head_engine[c] == 2'(e)) & eng_ready[e];
      assign grant_by_channel[c][e] = grant[e][c];
    end

    assign priority_mask = ~(last_grant | (last_grant - 4'd1));
    assign masked = request & priority_mask;
    assign candidates = (|masked) ? masked : request;
    assign grant[e] = candidates & (~candidates + 4'd1);

    always_ff @(posedge clk) begin
      if (rst) begin
        last_grant <= '0;
      end else if (|request) begin
        last_grant <= grant[e];
      end
    end

    // Kept as a flat AND-OR of the channel heads so that placement can spread it beside the engine node register.
    always_comb begin
      node = '0;
      steered_context = '0;
      for (int c = 0; c < 4; c++) begin
        node = node | ({NODE_BITS{grant[e][c]}} & head_node[c]);
        steered_context = steered_context | ({7{grant[e][c]}} & head_tag[c][6:0]);
      end
    end

    assign eng_valid[e] = |request;
    assign eng_node[e] = node;
    assign eng_context[e] = steered_context;
  end

endmodule
