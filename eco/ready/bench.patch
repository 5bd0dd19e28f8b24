--- a/tb/tb_housefly_lpm.sv
+++ b/tb/tb_housefly_lpm.sv
@@ -44,7 +44,7 @@
   localparam bit [15:0] REG_DROPPED    = 16'h0013;
   localparam bit [15:0] REG_PARKED     = 16'h0014;
   localparam bit [31:0] ID_VALUE       = 32'h4C504D00 + ENGINES;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0012;   // release 1.2
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0013;   // release 1.3
 
   // fabric response kinds
   localparam bit [1:0] FROM_REQUEST = 2'd0;
@@ -339,6 +339,26 @@
   bit          epoch_sent = 1'b0;           // a request was taken since the last toggle
   int          epoch_toggles = 0;
 
+  // response ready as the bench predicts it from the reset pin and the transfers
+  localparam int EMPTY_AFTER_RESET = 0;
+  localparam int EMPTY_NOTHING     = 1;
+  localparam int EMPTY_OTHER_EPOCH = 2;
+  bit          ready_stage [3] = '{default: 1'b0};     // synchronizer stages 1 to 3, high when released
+  bit          ready_open = 1'b0;                      // port reset clear in the cycle before
+  bit          second_empty [4] = '{default: 1'b0};    // second skid entry holds no current response
+  int          empty_reason [4] = '{default: 0};
+  bit          taken_current [4] = '{default: 1'b0};   // in the cycle before
+  bit          taken_other [4] = '{default: 1'b0};     // of the other epoch, in the cycle before
+  bit          other_then_current [4] = '{default: 1'b0};
+  bit          other_then_answer [4] = '{default: 1'b0};   // and the current one answers a request
+  int          ready_closed_cycles = 0;
+  int          ready_high_cycles = 0;
+  int          ready_free_cycles = 0;
+  int          ready_after_other = 0;                  // cycles held high after a response of the other epoch
+  int          other_in_second [2][4] = '{default: '{default: 0}};   // by epoch and channel
+  int          answer_after_other [4] = '{default: 0};
+  int          current_in_second [4] = '{default: 0};
+
   // RANDOM NUMBERS
   // A bench generator keeps every run repeatable in any simulator and from any start state.
   bit [63:0]   rng_state;
@@ -782,6 +802,71 @@
     end
   endfunction
 
+  // RESPONSE READY REFERENCE
+  // chN_rsp_ready is low in the cycle after one with the port reset (stage 2 or 3 of the
+  // synchronizer) asserted, and while the second skid entry holds a current response, and high
+  // otherwise. The bench follows the synchronizer from the pin. The second entry is empty after a
+  // cycle with the logic reset (stage 3) asserted, and after a cycle in which ready was high and no
+  // current response was taken. Otherwise an entry may be held until an engine takes the head, which
+  // the pins do not show, so ready may be either value there.
+  function automatic void ready_reference_check();
+    bit open = ready_stage[1] && ready_stage[2];
+    ready_stage[2] = ready_stage[1];
+    ready_stage[1] = ready_stage[0];
+    ready_stage[0] = rst_core_n;
+    ready_open = open;
+    if (core_cycle < POWER_UP_CYCLES) return;
+
+    for (int c = 0; c < 4; c++) begin
+      if (!ready_open) begin
+        ready_closed_cycles++;
+        if (rsp_ready[c] !== 1'b0)
+          fail($sformatf("ch%0d_rsp_ready %b in the cycle after one with the port reset asserted", c, rsp_ready[c]));
+      end else if (second_empty[c]) begin
+        ready_high_cycles++;
+        if (empty_reason[c] == EMPTY_OTHER_EPOCH) ready_after_other++;
+        if (rsp_ready[c] !== 1'b1) begin
+          string why = "the logic reset cleared it and no current response was taken since";
+          if (empty_reason[c] == EMPTY_OTHER_EPOCH) why = "a response of the other epoch was taken in the cycle before";
+          if (empty_reason[c] == EMPTY_NOTHING) why = "ready was high in the cycle before and no current response was taken";
+          fail($sformatf("ch%0d_rsp_ready %b with the port open and no current response in the second skid entry: %s",
+                         c, rsp_ready[c], why));
+        end
+      end else begin
+        ready_free_cycles++;
+        if ($isunknown(rsp_ready[c])) fail($sformatf("ch%0d_rsp_ready unknown with the port open", c));
+        // A current response taken in the cycle before went to the second entry. If one of the other
+        // epoch was taken just before it, that one went to the second entry too.
+        if (rsp_ready[c] === 1'b0 && taken_current[c]) current_in_second[c]++;
+        if (rsp_ready[c] === 1'b0 && other_then_current[c]) other_in_second[epoch][c]++;
+        if (rsp_ready[c] === 1'b0 && other_then_answer[c]) answer_after_other[c]++;
+      end
+    end
+  endfunction
+
+  // After the transfers of the cycle are known.
+  function automatic void ready_reference_update();
+    bit logic_reset = !ready_stage[2];
+    for (int c = 0; c < 4; c++) begin
+      bit taken = rsp_valid[c] === 1'b1 && rsp_ready[c] === 1'b1;
+      bit other = taken && epoch_known && rsp_tag[c][9] != epoch;
+      bit current = taken && !other;
+      other_then_current[c] = current && taken_other[c];
+      other_then_answer[c] = other_then_current[c] && rsp_kind[c] == FROM_REQUEST;
+      taken_current[c] = current;
+      taken_other[c] = other;
+      if (logic_reset) begin
+        second_empty[c] = 1'b1;
+        empty_reason[c] = EMPTY_AFTER_RESET;
+      end else if (current) begin
+        second_empty[c] = 1'b0;
+      end else if (ready_open && rsp_ready[c] === 1'b1) begin
+        second_empty[c] = 1'b1;
+        empty_reason[c] = other ? EMPTY_OTHER_EPOCH : EMPTY_NOTHING;
+      end
+    end
+  endfunction
+
   // CORE SIDE, EVERY CYCLE
   // Inputs change at the falling edge and outputs are read there, so each transfer at the next
   // rising edge is known when it is offered.
@@ -792,6 +877,8 @@
     bit draining;
     int owed;
 
+    ready_reference_check();
+
     // reset pin
     if (core_reset_hold > 0) begin
       if (rst_core_n) begin
@@ -898,6 +985,7 @@
       drive_responses();
       drive_passthru();
     end
+    ready_reference_update();
     if (window_on) window_cycles++;
 
     // lookup latency, judged on the oldest lookup still without a result
@@ -1433,6 +1521,13 @@
     $display("walks ending on the default: IPv4 %0d, IPv6 %0d; clk_core resets %0d; pass-through cycles %0d",
              misses[0], misses[1], core_resets, pt_checked);
     if (epoch_known) $display("reset epoch %0d at the end, after %0d toggles", epoch, epoch_toggles);
+    $display("chN_rsp_ready against the reference, channel-cycles: %0d closed, %0d required high (%0d of them after a response of the other epoch), %0d free",
+             ready_closed_cycles, ready_high_cycles, ready_after_other, ready_free_cycles);
+    $display("responses in the second skid entry by channel: current %0d %0d %0d %0d; of the other epoch, followed by a current one, %0d %0d %0d %0d (by an answer %0d %0d %0d %0d)",
+             current_in_second[0], current_in_second[1], current_in_second[2], current_in_second[3],
+             other_in_second[0][0] + other_in_second[1][0], other_in_second[0][1] + other_in_second[1][1],
+             other_in_second[0][2] + other_in_second[1][2], other_in_second[0][3] + other_in_second[1][3],
+             answer_after_other[0], answer_after_other[1], answer_after_other[2], answer_after_other[3]);
   endtask
 
   // TESTS
@@ -2348,6 +2443,110 @@
     if (cfg_seen != 2'b11) fail("the clk_cfg resets in traffic did not meet both epoch values");
   endtask
 
+  // RESPONSE READY AND THE SECOND SKID ENTRY
+  function automatic bit [15:0] other_epoch_tag();
+    bit [15:0] tag = 16'(rnd());
+    tag[9] = !epoch;
+    return tag;
+  endfunction
+
+  // Responses of the other epoch go between the answers held on a channel, one or two after an
+  // answer with the given chance, and every entry is due at once.
+  function automatic void mix_other_epoch(int channel, int percent);
+    bit [27:0] node [$];
+    bit [15:0] tag [$];
+    bit [1:0] kind [$];
+    bit [511:0] data [$];
+    for (int i = 0; i < fab_count[channel]; i++) begin
+      node.push_back(fab_node[channel][i]);
+      tag.push_back(fab_tag[channel][i]);
+      kind.push_back(fab_kind[channel][i]);
+      data.push_back(fab_data[channel][i]);
+      if (chance(percent)) begin
+        repeat (chance(30) ? 2 : 1) begin
+          node.push_back('0);
+          tag.push_back(other_epoch_tag());
+          kind.push_back(INJECTED);
+          data.push_back(rnd_wide());
+        end
+      end
+    end
+    if (node.size() > FABRIC_DEPTH) fail("bench fabric queue overflow");
+    fab_count[channel] = node.size();
+    for (int i = 0; i < fab_count[channel]; i++) begin
+      fab_node[channel][i] = node[i];
+      fab_tag[channel][i] = tag[i];
+      fab_due[channel][i] = core_cycle;
+      fab_kind[channel][i] = kind[i];
+      fab_data[channel][i] = data[i];
+    end
+  endfunction
+
+  // Single-step lookups on every channel with the answers held back, then all answers at once with
+  // responses of the other epoch between them, while res_ready is low. Each engine fills its result
+  // buffer and stops taking responses, so the skids fill and stay full.
+  task automatic skids_held(int per_channel);
+    int guard = 0;
+    ideal_fabric();
+    latency_min = HELD;
+    latency_max = HELD;
+    for (int i = 0; i < per_channel; i++)
+      for (int c = 0; c < 4; c++) stream_add(pick(MAIN, c, PICK_ONE_STEP), fresh_tag());
+    while (fab_count[0] + fab_count[1] + fab_count[2] + fab_count[3] < 4 * per_channel) begin
+      @(posedge clk_core);
+      if (++guard > 40 * per_channel + 400)
+        fail($sformatf("only %0d of %0d held requests reached the channels",
+                       fab_count[0] + fab_count[1] + fab_count[2] + fab_count[3], 4 * per_channel));
+    end
+    res_ready_percent = 0;
+    for (int c = 0; c < 4; c++) mix_other_epoch(c, 60);
+    core_wait(80);
+  endtask
+
+  // Every channel at full rate for one engine, current responses for its idle contexts and responses
+  // of the other epoch mixed, so that the channels take turns and the skids fill.
+  function automatic void one_engine_shared(int per_channel, int engine);
+    for (int i = 0; i < 4 * per_channel; i++)
+      if (chance(40)) inject(i % 4, other_epoch_tag(), rnd_wide(), 0);
+      else inject(i % 4, {6'(rnd()), epoch, 2'(engine), 7'(rnd())}, rnd_wide(), 0);
+  endfunction
+
+  // A response of the other epoch that lands in the second skid entry leaves ready high, and a
+  // current one that lands there takes it low. Each part runs at both epoch values, and a clk_core
+  // reset comes with every skid full. The reference checks ready in every cycle, each lookup gives
+  // one right result and the counters account for every response taken.
+  task automatic test_ready_skid();
+    string parts [5] = '{"answers among responses of the other epoch with results held",
+                         "one engine answered on every channel",
+                         "a clk_core reset with every skid full",
+                         "answers among responses of the other epoch with results held, second epoch value",
+                         "one engine answered on every channel, second epoch value"};
+    start_up();
+    for (int part = 0; part < 5; part++) begin
+      ideal_fabric();
+      if (part == 1 || part == 4) one_engine_shared(rnd_range(40, 56), rnd_range(0, ENGINES - 1));
+      else skids_held(part == 2 ? rnd_range(20, 28) : rnd_range(28, 36));
+      if (part == 2) begin
+        for (int c = 0; c < 4; c++) inject(c, other_epoch_tag(), rnd_wide(), 0);
+        core_reset(rnd_range(4, 8));
+        one_engine_shared(rnd_range(12, 20), rnd_range(0, ENGINES - 1));
+      end
+      res_ready_percent = part == 2 ? 100 : 25;
+      wait_quiet(20000);
+      check_counters(parts[part]);
+    end
+    reg_expect(REG_REVISION, REVISION_VALUE);
+
+    for (int c = 0; c < 4; c++) begin
+      if (current_in_second[c] == 0) fail($sformatf("no current response was seen in the second skid entry of channel %0d", c));
+      if (answer_after_other[c] == 0)
+        fail($sformatf("no response of the other epoch was seen in the second skid entry of channel %0d with an answer taken next", c));
+    end
+    for (int e = 0; e < 2; e++)
+      if (other_in_second[e][0] + other_in_second[e][1] + other_in_second[e][2] + other_in_second[e][3] == 0)
+        fail($sformatf("no response of the other epoch was seen in a second skid entry at epoch %0d", e));
+  endtask
+
   task automatic run_test();
     case (test_name)
       "smoke":         test_smoke();
@@ -2366,6 +2565,7 @@
       "epoch_late":    test_epoch_late();
       "epoch_twice":   test_epoch_twice();
       "epoch_resets":  test_epoch_resets();
+      "ready_skid":    test_ready_skid();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=reset_core,epoch_resets",
       "+test=reset_cfg",
       "+test=reset_read",
-      "+test=stale,reset_drain,epoch_late,epoch_twice",
+      "+test=stale,reset_drain,epoch_late,epoch_twice,ready_skid",
       "+test=backpressure",
       "+test=finite_buffer,parked_load",
       "+test=mixed",
