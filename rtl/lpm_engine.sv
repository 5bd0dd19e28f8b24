// Walk engine that keeps 128 lookup contexts and steps each one node at a time.
module lpm_engine #(parameter int ENGINE = 0) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [4:0]   interleave,
  input  logic [27:0]  default_v4,
  input  logic [27:0]  default_v6,
  input  logic         new_valid,
  output logic         new_ready,
  output logic         one_channel,
  input  logic [49:0]  new_key,
  input  logic         new_family,
  input  logic [15:0]  new_tag,
  input  logic [27:0]  new_node,
  input  logic         rsp_valid,
  input  logic [6:0]   rsp_context,
  input  logic [310:0] rsp_node,
  output logic         rsp_ready,
  output logic         req_valid,
  output logic [27:0]  req_node,
  output logic [1:0]   req_channel,
  output logic [6:0]   req_context,
  input  logic         req_ready,
  output logic         res_valid,
  output logic [27:0]  res_index,
  output logic [15:0]  res_tag,
  input  logic         res_ready,
  output logic         step_event,
  output logic         drop_event,
  output logic         park_event
);

  import lpm_pkg::*;

  localparam int RESULT_DEPTH = 6;   // covers cycles 1 to 5 in flight plus one more response

  // LOWEST SET BIT
  function automatic logic [6:0] lowest_index(input logic [127:0] bits);
    logic [127:0] present;
    logic [6:0]   index [128];
    present = bits;
    for (int i = 0; i < 128; i++) begin
      index[i] = 7'd0;
    end
    for (int level = 1; level <= 7; level++) begin
      for (int g = 0; g < (128 >> level); g++) begin
        if (present[2*g]) begin
          index[g] = index[2*g];
        end else begin
          index[g] = index[2*g+1] | 7'(1 << (level - 1));
        end
        present[g] = present[2*g] | present[2*g+1];
      end
    end
    return index[0];
  endfunction

  // CONTEXT MAPS
  logic [127:0] busy;
  logic [127:0] waiting;
  logic [127:0] parked;
  logic         parked_any;

  assign parked_any = |parked;

  // NEW-LOOKUP QUEUE
  typedef struct packed {
    logic [49:0] key;
    logic        family;
    logic [15:0] tag;
    logic [27:0] node;
    logic [6:0]  context_index;
  } lookup_t;

  logic [1:0]  queue_count;
  lookup_t     queue_head;
  lookup_t     queue_next;
  lookup_t     queue_incoming;
  logic        queue_push;
  logic        queue_pop;
  logic [7:0]  free_count;
  logic [1:0]  queue_count_next;
  logic [7:0]  free_count_next;
  logic [6:0]  allocate_context;

  // STEP OUTPUTS
  logic        stage3_valid;
  logic        stage3_continue;
  logic        stage4_valid;
  logic        stage4_continue;
  logic        step_done;
  logic [6:0]  step_context;
  logic [15:0] step_tag;
  logic        step_family;
  logic [2:0]  step_next;
  logic        step_continue;
  logic [27:0] step_child;
  logic        step_match;
  logic        step_found;
  logic [27:0] step_result;

  // RESPONSE INPUT
  logic         node_clock;
  logic         response_valid;
  logic [6:0]   response_context;
  logic [310:0] node;

  lpm_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (node_clock)
  );

  always_ff @(posedge node_clock) begin
    node <= rsp_node;
    response_context <= rsp_context;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rsp_valid;
    end
  end

  // CONTEXT MEMORY READ
  // A response for the row that is written in the same cycle belongs to a context that is not waiting, so it will be
  // dropped. Its read is suppressed to keep the macro out of a read and write of one row on one edge.
  logic        step_write;
  logic        write_hazard;
  logic        readback_launch;
  logic [6:0]  parked_lowest;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] key_row;
  logic [63:0] state_row;
  logic        step_row_hazard;
  logic        queue_row_hazard;

  assign step_row_hazard = step_write && (rsp_context == step_context);
  assign queue_row_hazard = (queue_count != 2'd0) && (rsp_context == queue_head.context_index);
  assign write_hazard = step_row_hazard || queue_row_hazard;
  assign read_enable = (rsp_valid && !write_hazard) || readback_launch;
  assign read_address = rsp_valid ? rsp_context : parked_lowest;

  // STEP INPUT CHECK
  logic waiting_hit;
  logic step_valid;
  logic response_drop;

  assign waiting_hit = waiting[response_context];
  assign step_valid = response_valid && waiting_hit;
  assign response_drop = response_valid && !waiting_hit;

  // NODE STEP
  lpm_node_step u_step (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (step_valid),
    .in_context      (response_context),
    .in_node         (node),
    .in_key          (key_row[KEY_LSB +: KEY_BITS]),
    .in_step         (state_row[STATE_STEP_LSB +: 3]),
    .in_family       (state_row[STATE_FAMILY]),
    .in_best_valid   (state_row[STATE_BEST_VALID]),
    .in_best         (state_row[STATE_BEST_LSB +: RESULT_BITS]),
    .in_tag          (state_row[STATE_TAG_LSB +: TAG_BITS]),
    .stage3_valid    (stage3_valid),
    .stage3_continue (stage3_continue),
    .stage4_valid    (stage4_valid),
    .stage4_continue (stage4_continue),
    .out_valid       (step_done),
    .out_context     (step_context),
    .out_tag         (step_tag),
    .out_family      (step_family),
    .out_next_step   (step_next),
    .out_continue    (step_continue),
    .out_child       (step_child),
    .out_match       (step_match),
    .out_found       (step_found),
    .out_result      (step_result)
  );

  // IPV4 START WINDOW
  // Each engine splits time into windows of three cycles, staggered by one cycle from one engine to the next. An IPv4
  // lookup starts in the first cycle of a window. It starts in the second or third only when a continuing step held the
  // slot in the first, and no IPv4 lookup has started in that window yet. A three-step walk retires in a cycle of the
  // phase in which it started whatever the loop latency, so the free slots keep the one-in-three spacing of the lookups
  // that the intake hands each of three engines at one lookup a cycle, and come back to it after a stall. The later
  // cycles of a window let lookups use the slots of the other two phases when the loop is a multiple of three cycles,
  // where every step of a walk falls in the phase of its start.
  logic [2:0] phase_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_ring <= 3'b001 << (ENGINE % 3);
    end else begin
      phase_ring <= {phase_ring[1:0], phase_ring[2]};
    end
  end

  // ISSUE SLOT
  // A continuing step always owns the slot. A new lookup takes it only when it can also load the request register,
  // and never while a row read back waits to issue, so a parked context that has been read back goes first.
  logic       request_free;
  logic       slot_free;
  logic       step_retire;
  logic       step_park;
  logic       readback_valid;
  logic       readback_held;
  logic [6:0] readback_context;
  logic       new_start;
  logic       late_start;
  logic       park_long;

  assign request_free = !req_valid || req_ready;
  assign step_write = step_done && step_continue;
  assign step_retire = step_done && !step_continue;
  assign step_park = step_write && !request_free;
  assign slot_free = !step_write && request_free;
  assign new_start = (queue_count != 2'd0) && !readback_valid && !readback_held && !park_long && slot_free
                   && (queue_head.family || phase_ring[0] || late_start);

  // A start in the second or third cycle of the window is allowed when the first cycle's slot held a continuing step,
  // until an IPv4 lookup starts.

  always_ff @(posedge clk) begin
    if (rst) begin
      late_start <= 1'b0;
    end else if (phase_ring[0]) begin
      late_start <= step_write;
    end else begin
      late_start <= phase_ring[1] && late_start && !(new_start && !queue_head.family);
    end
  end

  // PARK LIMIT
  // New lookups keep taking the slots that retiring steps leave while contexts are parked, so a stall costs no more than
  // the steps that parked. A park leaves a gap in the responses one loop later, which reads the context back. When
  // contexts have been parked for PARK_LIMIT cycles in a row, new lookups stop until none is parked: the walks in flight
  // then finish and the responses stop, as they must when more contexts circulate than the loop holds.
  localparam int PARK_LIMIT = 255;

  logic [7:0] park_count;

  always_ff @(posedge clk) begin
    if (rst || !parked_any) begin
      park_count <= '0;
    end else if (!park_long) begin
      park_count <= park_count + 8'd1;
    end
  end

  assign park_long = park_count == 8'(PARK_LIMIT);

  // CONTEXT MEMORY WRITE
  // Every continuing step writes its child index into the spare bits of both rows, so a parked context needs no
  // other record. The tag and family of a continuing context are never rewritten.
  logic        write_enable;
  logic [6:0]  write_address;
  logic [27:0] write_node;
  logic [63:0] key_write_data;
  logic [63:0] key_write_mask;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;

  assign write_enable = step_write || new_start;
  assign write_address = step_write ? step_context : queue_head.context_index;
  assign write_node = step_write ? step_child : queue_head.node;

  // The best result is written only with its valid bit, so a new lookup leaves it as it is.
  always_comb begin
    key_write_data = '0;
    key_write_data[KEY_LSB +: KEY_BITS] = queue_head.key;
    key_write_data[KEY_CHILD_LOW_LSB +: 14] = write_node[13:0];
    state_write_data = '0;
    state_write_data[STATE_STEP_LSB +: 3] = step_write ? step_next : 3'd0;
    state_write_data[STATE_FAMILY] = queue_head.family;
    state_write_data[STATE_BEST_VALID] = step_write;
    state_write_data[STATE_BEST_LSB +: RESULT_BITS] = step_result;
    state_write_data[STATE_TAG_LSB +: TAG_BITS] = queue_head.tag;
    state_write_data[STATE_CHILD_HIGH_LSB +: 14] = write_node[27:14];
  end

  always_comb begin
    if (step_write) begin
      key_write_mask = '0;
      key_write_mask[KEY_CHILD_LOW_LSB +: 14] = '1;
      state_write_mask = '0;
      state_write_mask[STATE_STEP_LSB +: 3] = '1;
      state_write_mask[STATE_BEST_VALID] = step_match;
      state_write_mask[STATE_BEST_LSB +: RESULT_BITS] = {RESULT_BITS{step_match}};
      state_write_mask[STATE_CHILD_HIGH_LSB +: 14] = '1;
    end else begin
      key_write_mask = '1;
      state_write_mask = '1;
      state_write_mask[STATE_BEST_LSB +: RESULT_BITS] = '0;
    end
  end

  lpm_sram_128x64_1r1w u_key (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (key_row),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (key_write_data),
    .write_mask    (key_write_mask)
  );

  lpm_sram_128x64_1r1w u_state (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (state_row),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (state_write_data),
    .write_mask    (state_write_mask)
  );

  // PARKED READ-BACK
  // A read-back takes the read ports in any cycle without a response. Its row issues at once when the slot is free,
  // or else waits in the held register for the first cycle with no continuing step and a free request register. At
  // full rate a gap in the responses reaches cycle 5 three cycles after the row arrives, so the wait lets one gap bring
  // a context back. A launch needs the held register free for its row. The parked bit is cleared at launch, and the
  // row was written at least one edge before the launch.
  logic [27:0] readback_node;
  logic [27:0] held_node;

  assign parked_lowest = lowest_index(parked);
  assign readback_launch = parked_any && !rsp_valid && !readback_held && (!readback_valid || slot_free);
  assign readback_node = {state_row[STATE_CHILD_HIGH_LSB +: 14], key_row[KEY_CHILD_LOW_LSB +: 14]};

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_valid <= 1'b0;
      readback_held <= 1'b0;
    end else begin
      readback_valid <= readback_launch;
      readback_held <= (readback_valid || readback_held) && !slot_free;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_launch) begin
      readback_context <= parked_lowest;
    end
  end

  logic held_clock;

  lpm_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (readback_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_node <= readback_node;
  end

  // REQUEST REGISTER
  logic        request_load;
  logic [27:0] request_node;
  logic [6:0]  request_context;
  logic [32:0] request_index;
  logic [1:0]  request_channel;

  assign request_load = (step_write || readback_valid || readback_held || new_start) && request_free;

  always_comb begin
    if (step_write) begin
      request_node = step_child;
      request_context = step_context;
    end else if (readback_held) begin
      request_node = held_node;
      request_context = readback_context;
    end else if (readback_valid) begin
      request_node = readback_node;
      request_context = readback_context;
    end else begin
      request_node = queue_head.node;
      request_context = queue_head.context_index;
    end
  end

  assign request_index = {5'd0, request_node};
  assign request_channel = 2'(request_index >> interleave);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_load || !request_free;
    end
  end

  logic request_clock;

  lpm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_node <= request_node;
    req_channel <= request_channel;
    req_context <= request_context;
  end

  // CHANNEL SPREAD
  // one_channel is high while the last ONE_CHANNEL_RUN requests of continuing walks all went to one channel. A new
  // walk's first request goes to the channel of its engine whatever the interleave, so it is not counted. The channel
  // is read from the request register in the cycle after its load.
  localparam int ONE_CHANNEL_RUN = 16;

  logic       request_loaded;
  logic [1:0] run_channel;
  logic [3:0] run_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_loaded <= 1'b0;
      run_channel <= 2'd0;
      run_count <= '0;
    end else begin
      request_loaded <= request_load && (step_write || readback_valid || readback_held);
      if (request_loaded) begin
        run_channel <= req_channel;
        if (req_channel != run_channel) begin
          run_count <= '0;
        end else if (!one_channel) begin
          run_count <= run_count + 4'd1;
        end
      end
    end
  end

  assign one_channel = run_count == 4'(ONE_CHANNEL_RUN - 1);

  // MAP UPDATES
  logic [127:0] busy_set;
  logic [127:0] busy_clear;
  logic [127:0] waiting_set;
  logic [127:0] waiting_clear;
  logic [127:0] parked_set;
  logic [127:0] parked_clear;

  assign busy_set = queue_push ? (128'd1 << allocate_context) : 128'd0;
  assign busy_clear = step_retire ? (128'd1 << step_context) : 128'd0;
  assign waiting_set = (req_valid && req_ready) ? (128'd1 << req_context) : 128'd0;
  assign waiting_clear = step_valid ? (128'd1 << response_context) : 128'd0;
  assign parked_set = step_park ? (128'd1 << step_context) : 128'd0;
  assign parked_clear = readback_launch ? (128'd1 << parked_lowest) : 128'd0;

  // Each map is clocked only in a cycle that can set or clear one of its bits, or in reset. The
  // waiting map takes response_valid, a register, in place of step_valid, which waits on a 128-bit select.
  logic busy_clock;
  logic waiting_clock;
  logic parked_clock;

  lpm_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (rst || queue_push || step_retire),
    .test_enable (scan_en),
    .gated_clk   (busy_clock)
  );

  lpm_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (rst || (req_valid && req_ready) || response_valid),
    .test_enable (scan_en),
    .gated_clk   (waiting_clock)
  );

  lpm_clock_gate u_parked_gate (
    .clk         (clk),
    .enable      (rst || step_park || readback_launch),
    .test_enable (scan_en),
    .gated_clk   (parked_clock)
  );

  always_ff @(posedge busy_clock) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
    end
  end

  always_ff @(posedge waiting_clock) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~waiting_clear) | waiting_set;
    end
  end

  always_ff @(posedge parked_clock) begin
    if (rst) begin
      parked <= '0;
    end else begin
      parked <= (parked & ~parked_clear) | parked_set;
    end
  end

  // QUEUE AND ALLOCATION
  // new_ready promises both a queue entry and a free context for a lookup offered in the next cycle.
  lookup_t queue_tail;

  assign allocate_context = lowest_index(~busy);
  assign queue_push = new_valid && new_ready;
  assign queue_pop = new_start;
  assign queue_incoming.key = new_key;
  assign queue_incoming.family = new_family;
  assign queue_incoming.tag = new_tag;
  assign queue_incoming.node = new_node;
  assign queue_incoming.context_index = allocate_context;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  assign free_count_next = free_count - {7'd0, queue_push} + {7'd0, step_retire};

  always_comb begin
    if (queue_pop && (queue_count == 2'd2)) begin
      queue_next = queue_tail;
    end else begin
      queue_next = queue_incoming;
    end
  end

  logic head_load;
  logic tail_load;
  logic head_clock;
  logic tail_clock;

  assign head_load = (queue_pop && (queue_count == 2'd2)) || (queue_push && ((queue_count == 2'd0) || queue_pop));
  assign tail_load = queue_push && (queue_count == 2'd1) && !queue_pop;

  lpm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  lpm_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    queue_head <= queue_next;
  end

  always_ff @(posedge tail_clock) begin
    queue_tail <= queue_incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      free_count <= 8'd128;
      new_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      free_count <= free_count_next;
      new_ready <= (queue_count_next != 2'd2) && (free_count_next != 8'd0);
    end
  end

  // RESULT BUFFER
  // Entry 0 drives the outputs. A pop shifts every entry down, and a push fills the first empty entry after the shift.
  logic [RESULT_DEPTH-1:0]       result_valid;
  logic [RESULT_DEPTH-1:0][43:0] result_entry;
  logic [RESULT_DEPTH-1:0][43:0] result_above;
  logic [RESULT_DEPTH-1:0]       shifted_valid;
  logic [RESULT_DEPTH-1:0]       push_here;
  logic [43:0]                   result_incoming;
  logic [27:0]                   retire_index;
  logic                          result_pop;

  always_comb begin
    if (step_found) begin
      retire_index = step_result;
    end else if (step_family) begin
      retire_index = default_v6;
    end else begin
      retire_index = default_v4;
    end
  end

  assign result_incoming = {retire_index, step_tag};
  assign result_pop = result_valid[0] && res_ready;
  assign shifted_valid = result_pop ? (result_valid >> 1) : result_valid;
  assign result_above = result_entry >> 44;

  always_comb begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (i == 0) begin
        push_here[i] = step_retire && !shifted_valid[0];
      end else begin
        push_here[i] = step_retire && !shifted_valid[i] && shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= shifted_valid | push_here;
    end
  end

  // One gate for each entry, open on a push into it or on a pop that moves the entry above down
  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_result
    logic        entry_clock;
    logic [43:0] stored;

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here[i] || (result_pop && (i < RESULT_DEPTH - 1))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (push_here[i]) begin
        stored <= result_incoming;
      end else begin
        stored <= result_above[i];
      end
    end

    assign result_entry[i] = stored;
  end

  assign res_valid = result_valid[0];
  assign res_index = result_entry[0][43:16];
  assign res_tag = result_entry[0][15:0];

  // RESPONSE CREDIT
  // rsp_ready is high only when every step that may still retire, plus one more response, fits in the result buffer
  // with no pop after this cycle's. Steps in cycles 1 and 2 count whatever they do, later ones only when they retire.
  // Counting this cycle's pop lets an engine retire a walk in every cycle, as a run of walks that started together does.
  logic [3:0] result_used;
  logic [3:0] retire_pending;
  logic       stage3_retire;
  logic       stage4_retire;
  logic       credit_ok;

  always_comb begin
    result_used = 4'd0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      result_used = result_used + {3'd0, result_valid[i]};
    end
  end

  assign stage3_retire = stage3_valid && !stage3_continue;
  assign stage4_retire = stage4_valid && !stage4_continue;
  assign retire_pending = result_used + {3'd0, step_retire} + {3'd0, rsp_valid} + {3'd0, response_valid}
                        + {3'd0, stage3_retire} + {3'd0, stage4_retire} + 4'd1;
  assign credit_ok = (retire_pending <= 4'(RESULT_DEPTH)) || ((retire_pending == 4'(RESULT_DEPTH + 1)) && result_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= credit_ok;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      step_event <= 1'b0;
      drop_event <= 1'b0;
      park_event <= 1'b0;
    end else begin
      step_event <= step_valid;
      drop_event <= response_drop;
      park_event <= step_park;
    end
  end

endmodule
