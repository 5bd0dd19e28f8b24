// Lookup intake that reads the root table and hands each lookup to an engine or the result merge.
module lpm_intake #(parameter int ENGINES = 4) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_port,
  input  logic                scan_en,

  // LOOKUP PORT
  input  logic                lkp_valid,
  output logic                lkp_ready,
  input  logic [127:0]        lkp_addr,
  input  logic                lkp_family,
  input  logic [15:0]         lkp_tag,
  output logic                lookup_event,

  // SETTINGS
  input  logic [4:0]          interleave,
  input  logic [27:0]         default_v4,
  input  logic [27:0]         default_v6,

  // ROOT TABLE
  input  logic                root_stall,
  output logic                root_read,
  output logic                root_family,
  output logic [10:0]         root_index,
  input  logic [31:0]         root_entry,

  // NODE CHANNELS
  input  logic [3:0]          ch_rsp_taken,

  // WALK ENGINES
  output logic [ENGINES-1:0]  new_valid,
  input  logic [ENGINES-1:0]  new_ready,
  input  logic [ENGINES-1:0]  one_channel,
  output logic [49:0]         new_key,
  output logic                new_family,
  output logic [15:0]         new_tag,
  output logic [27:0]         new_node,

  // RESULT MERGE
  output logic                intake_valid,
  input  logic                intake_ready,
  output logic [27:0]         intake_index,
  output logic [15:0]         intake_tag
);

  localparam int DRAIN_LAST = lpm_pkg::DRAIN_CYCLES - 1;
  localparam int SPILL_CYCLES = 1024;
  localparam int FULL_BITS = 10;

  logic [1:0]  skid_valid;
  logic        skid_write;           // entry that the next lookup fills
  logic        skid_read;            // oldest entry
  logic [63:0] skid_addr_high [2];   // lkp_addr[127:64]
  logic [31:0] skid_addr_low [2];    // lkp_addr[31:0]
  logic [1:0]  skid_family;
  logic [15:0] skid_tag [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_after;           // entries after this cycle if a lookup arrives
  logic        accept;

  logic        head_valid;
  logic [63:0] head_addr_high;
  logic [31:0] head_addr_low;
  logic        head_family;
  logic [15:0] head_tag;
  logic        head_in_space;
  logic        head_needs_root;
  logic        issue;
  logic        read_valid;
  logic        read_root;
  logic        read_family;
  logic [49:0] read_key;
  logic [15:0] read_tag;

  logic        entry_used;
  logic        decide_walk;
  logic [27:0] decide_index;
  logic [32:0] node_wide;
  logic [1:0]  decide_channel;
  logic [1:0]  decide_engine;

  logic [1:0]  queue_valid;
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_walk;
  logic [27:0] queue_index [2];      // node index of a walk, else the result
  logic [49:0] queue_key [2];
  logic [1:0]  queue_family;
  logic [15:0] queue_tag [2];
  logic [1:0]  queue_engine [2];     // preferred engine of a walk
  logic [1:0]  queue_count;
  logic [1:0]  queue_after;          // entries at the next cycle, including the root read
  logic        out_valid;
  logic        out_walk;
  logic [1:0]  out_engine;
  logic [ENGINES-1:0] grant;
  logic        granted;
  logic        leave;

  logic        response_seen;
  logic        draining;
  logic [7:0]  drain_count;
  logic        drain_over;

  logic [31:0] unused_addr;

  assign unused_addr = lkp_addr[63:32];

  // INPUT SKID
  // lkp_ready is registered and books a place for a lookup that may arrive in the next cycle.
  assign accept = lkp_valid && lkp_ready;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic entry_clock;

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (skid_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [63:0] addr_high;
    logic [31:0] addr_low;
    logic        family;
    logic [15:0] tag;

    always_ff @(posedge entry_clock) begin
      addr_high <= lkp_addr[127:64];
      addr_low <= lkp_addr[31:0];
      family <= lkp_family;
      tag <= lkp_tag;
    end

    assign skid_addr_high[i] = addr_high;
    assign skid_addr_low[i] = addr_low;
    assign skid_family[i] = family;
    assign skid_tag[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      if (accept) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write <= !skid_write;
      end
      if (issue) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read <= !skid_read;
      end
    end
  end

  assign skid_count = 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign skid_after = skid_count + 2'(lkp_ready) - 2'(issue);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= drain_over && (skid_after <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_event <= 1'b0;
    end else begin
      lookup_event <= accept;
    end
  end

  // DRAIN WINDOW
  // lkp_ready stays low after the reset until DRAIN_CYCLES cycles pass with no response taken on any
  // channel, to avoid a response to a request from before the reset reaching a context that a new
  // lookup has taken. The channel pulses come from under the north and south pins, so they are
  // registered again here before they restart the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      response_seen <= 1'b0;
    end else begin
      response_seen <= |ch_rsp_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b1;
      drain_count <= '0;
    end else if (draining) begin
      if (response_seen) begin
        drain_count <= '0;
      end else begin
        drain_count <= drain_count + 8'd1;
        if (drain_count == 8'(DRAIN_LAST)) begin
          draining <= 1'b0;
        end
      end
    end
  end

  assign drain_over = !draining || ((drain_count == 8'(DRAIN_LAST)) && !response_seen);

  // ROOT INDEX AND READ
  assign head_valid = skid_valid[skid_read];
  assign head_addr_high = skid_addr_high[skid_read];
  assign head_addr_low = skid_addr_low[skid_read];
  assign head_family = skid_family[skid_read];
  assign head_tag = skid_tag[skid_read];

  assign head_in_space = head_addr_high[63:61] == 3'b001;
  assign head_needs_root = !head_family || head_in_space;

  // The root read leaves only when the hand-off queue is sure to have room for it in the next cycle.
  assign issue = head_valid && !root_stall && (queue_after <= 2'd1);

  assign root_read = issue && head_needs_root;
  assign root_family = head_family;
  assign root_index = head_family ? head_addr_high[60:50] : head_addr_low[31:21];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  logic read_clock;

  lpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_root <= head_needs_root;
    read_family <= head_family;
    read_key <= head_family ? head_addr_high[49:0] : {head_addr_low[20:0], 29'b0};
    read_tag <= head_tag;
  end

  // ROOT ENTRY DECISION
  assign entry_used = read_root && root_entry[lpm_pkg::ROOT_VALID];
  assign decide_walk = entry_used && root_entry[lpm_pkg::ROOT_NODE];

  always_comb begin
    if (entry_used) begin
      decide_index = root_entry[27:0];
    end else if (read_family) begin
      decide_index = default_v6;
    end else begin
      decide_index = default_v4;
    end
  end

  // Index bits above 27 read as zero for interleave values of 27 and up.
  assign node_wide = {5'b00000, root_entry[27:0]};
  assign decide_channel = node_wide[{1'b0, interleave} +: 2];
  assign decide_engine = 2'(int'(decide_channel) % ENGINES);

  // HAND-OFF QUEUE
  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic entry_clock;

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && (queue_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [27:0] index;
    logic [49:0] key;
    logic        family;
    logic [15:0] tag;
    logic [1:0]  engine;
    logic        walk;

    always_ff @(posedge entry_clock) begin
      index <= decide_index;
      key <= read_key;
      family <= read_family;
      tag <= read_tag;
      engine <= decide_engine;
      walk <= decide_walk;
    end

    assign queue_index[i] = index;
    assign queue_key[i] = key;
    assign queue_family[i] = family;
    assign queue_tag[i] = tag;
    assign queue_engine[i] = engine;
    assign queue_walk[i] = walk;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (read_valid) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write <= !queue_write;
      end
      if (leave) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= !queue_read;
      end
    end
  end

  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign queue_after = queue_count - 2'(leave) + 2'(read_valid);

  assign out_valid = queue_valid[queue_read];
  assign out_walk = queue_walk[queue_read];
  assign out_engine = queue_engine[queue_read];

  // ENGINE CHOICE
  // A walk goes to another engine at once when its home engine refuses it, unless the last requests of the home
  // engine's walks kept to one channel (one_channel). Such walks stay on the home channel, which their engine already
  // fills at one step a cycle, so another engine could add no step, and its requests would collide with the home
  // engine's and park walks of both. Their walk leaves only after the home engine has refused walks for SPILL_CYCLES
  // cycles in a row. Parks do not restart the count.
  logic [ENGINES-1:0] spill_open;
  logic               home_open;

  for (genvar e = 0; e < ENGINES; e++) begin : g_full
    logic [FULL_BITS-1:0] full_count;
    logic                 full_long;

    always_ff @(posedge clk) begin
      if (rst || new_ready[e]) begin
        full_count <= '0;
        full_long <= 1'b0;
      end else if (!full_long) begin
        full_count <= full_count + 1'b1;
        full_long <= full_count == FULL_BITS'(SPILL_CYCLES - 1);
      end
    end

    assign spill_open[e] = full_long || !one_channel[e];
  end

  assign home_open = spill_open[out_engine];

  always_comb begin
    grant = '0;
    granted = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!granted && engine >= int'(out_engine) && new_ready[engine] && (engine == int'(out_engine) || home_open)) begin
        grant[engine] = 1'b1;
        granted = 1'b1;
      end
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!granted && engine < int'(out_engine) && new_ready[engine] && home_open) begin
        grant[engine] = 1'b1;
        granted = 1'b1;
      end
    end
  end

  assign leave = out_valid && (out_walk ? granted : intake_ready);

  // OUTPUTS
  assign new_valid = {ENGINES{out_valid && out_walk}} & grant;
  assign new_key = queue_key[queue_read];
  assign new_family = queue_family[queue_read];
  assign new_tag = queue_tag[queue_read];
  assign new_node = queue_index[queue_read];

  assign intake_valid = out_valid && !out_walk;
  assign intake_index = queue_index[queue_read];
  assign intake_tag = queue_tag[queue_read];

endmodule
