--- a/tb/tb_housefly_lpm.sv
+++ b/tb/tb_housefly_lpm.sv
@@ -37,12 +37,14 @@
   localparam bit [15:0] REG_INTERLEAVE = 16'h0001;
   localparam bit [15:0] REG_DEFAULT_V4 = 16'h0002;
   localparam bit [15:0] REG_DEFAULT_V6 = 16'h0003;
+  localparam bit [15:0] REG_REVISION   = 16'h0004;
   localparam bit [15:0] REG_LOOKUPS    = 16'h0010;
   localparam bit [15:0] REG_RESULTS    = 16'h0011;
   localparam bit [15:0] REG_STEPS      = 16'h0012;
   localparam bit [15:0] REG_DROPPED    = 16'h0013;
   localparam bit [15:0] REG_PARKED     = 16'h0014;
   localparam bit [31:0] ID_VALUE       = 32'h4C504D00 + ENGINES;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0012;   // release 1.2
 
   // fabric response kinds
   localparam bit [1:0] FROM_REQUEST = 2'd0;
@@ -270,7 +272,7 @@
   int          req_ready_percent;
   int          rsp_gap_percent;
   int          res_ready_percent;
-  bit          tag_filler;                  // random bits in chN_rsp_tag[15:9]
+  bit          tag_filler;                  // random bits in chN_rsp_tag[15:10]
   bit          check_duplicates;
   bit          req_closed [4];              // chN_req_ready held low
   bit          home_engine_check;           // every request comes from engine channel mod ENGINES
@@ -331,6 +333,12 @@
   bit          cfg_prev_req;
   event        cfg_raised;
 
+  // reset epoch as the bench knows it
+  bit          epoch_known = 1'b0;          // learned from the first request after power-up
+  bit          epoch = 1'b0;
+  bit          epoch_sent = 1'b0;           // a request was taken since the last toggle
+  int          epoch_toggles = 0;
+
   // RANDOM NUMBERS
   // A bench generator keeps every run repeatable in any simulator and from any start state.
   bit [63:0]   rng_state;
@@ -697,8 +705,16 @@
       fail($sformatf("channel %0d request with unknown bits: address %h tag %h", channel, address, tag));
     if (address[31:28] != 4'b0000)
       fail($sformatf("channel %0d request address %h has bits [31:28] set", channel, address));
-    if (tag[15:9] != 7'b0000000)
-      fail($sformatf("channel %0d request tag %h has bits [15:9] set", channel, tag));
+    if (tag[15:10] != 6'b000000)
+      fail($sformatf("channel %0d request tag %h has bits [15:10] set", channel, tag));
+    if (!epoch_known) begin
+      epoch = tag[9];
+      epoch_known = 1'b1;
+    end else if (tag[9] != epoch) begin
+      fail($sformatf("channel %0d request tag %h carries epoch %0d, expected %0d after %0d toggles", channel,
+                     tag, tag[9], epoch, epoch_toggles));
+    end
+    epoch_sent = 1'b1;
     node = address[27:0];
     if (!node_mem.exists(32'(node)))
       fail($sformatf("channel %0d request for node %h (tag %h), which the node image does not hold",
@@ -756,6 +772,14 @@
     interleave_now = 26;
     core_resets++;
     ready_after_reset = -1;
+
+    // The block toggles its epoch as the logic enters reset, and only if a request was taken since
+    // the last toggle. Two resets with no request between them therefore toggle it once.
+    if (epoch_sent) begin
+      epoch = !epoch;
+      epoch_sent = 1'b0;
+      epoch_toggles++;
+    end
   endfunction
 
   // CORE SIDE, EVERY CYCLE
@@ -1000,7 +1024,7 @@
           rsp_kind[c] = fab_kind[c][pick];
           rsp_data[c] = fab_data[c][pick];
           rsp_tag[c] = fab_tag[c][pick];
-          if (tag_filler && fab_kind[c][pick] != INJECTED) rsp_tag[c][15:9] = 7'(rnd());
+          if (tag_filler && fab_kind[c][pick] != INJECTED) rsp_tag[c][15:10] = 6'(rnd());
           fabric_remove(c, pick);
         end
       end
@@ -1408,6 +1432,7 @@
     $display("checked lookups by steps: %s", line);
     $display("walks ending on the default: IPv4 %0d, IPv6 %0d; clk_core resets %0d; pass-through cycles %0d",
              misses[0], misses[1], core_resets, pt_checked);
+    if (epoch_known) $display("reset epoch %0d at the end, after %0d toggles", epoch, epoch_toggles);
   endtask
 
   // TESTS
@@ -1444,8 +1469,8 @@
     bit writes_done;
     int entries [$];
     int families [$];
-    bit [15:0] unlisted [9] = '{16'h0004, 16'h000F, 16'h0015, 16'h0020, 16'h00FF, 16'h0FFF, 16'h2000,
-                                16'h8001, 16'hFFFF};
+    bit [15:0] unlisted [8] = '{16'h000F, 16'h0015, 16'h0020, 16'h00FF, 16'h0FFF, 16'h2000, 16'h8001,
+                                16'hFFFF};
     int positions [6] = '{0, 5, 13, 27, 31, 26};
 
     // reset values, masks, read-only and unlisted addresses
@@ -1454,10 +1479,12 @@
     reg_expect(REG_DEFAULT_V4, 32'd0);
     reg_expect(REG_DEFAULT_V6, 32'd0);
     check_counters("after reset");
-    for (int i = 0; i < 9; i++) begin
+    for (int i = 0; i < 8; i++) begin
       reg_write(unlisted[i], 32'hFFFF_FFFF);
       reg_expect(unlisted[i], 32'd0);
     end
+    reg_write(REG_REVISION, 32'hFFFF_FFFF);
+    reg_expect(REG_REVISION, REVISION_VALUE);
     reg_write(REG_ID, 32'h0);
     reg_expect(REG_ID, ID_VALUE);
     reg_write(REG_LOOKUPS, 32'h1234);
@@ -2154,6 +2181,173 @@
     return due;
   endfunction
 
+  // RESET EPOCH
+  // Lookups of one subtree send their first requests on channel 0, and the fabric holds every answer.
+  task automatic hold_lookups(int count);
+    int guard = 0;
+    ideal_fabric();
+    latency_min = HELD;
+    latency_max = HELD;
+    for (int i = 0; i < count; i++) stream_add(pick(1 << GROUP_V6_WORKLOAD, 0, PICK_ANY), fresh_tag());
+    while (fab_count[0] < count) begin
+      @(posedge clk_core);
+      if (++guard > 8 * count + 400)
+        fail($sformatf("only %0d of %0d held requests reached channel 0", fab_count[0], count));
+    end
+  endtask
+
+  // rst_core_n low for `first` cycles, high for `high` and low again for `second`.
+  task automatic core_reset_pair(int first, int high, int second);
+    int rise;
+    core_reset(first);
+    rise = core_rise;
+    core_wait(high - 1);
+    core_reset_hold = second;
+    @(posedge clk_core);
+    while (core_reset_hold > 0 || !rst_core_n) @(posedge clk_core);
+    if (core_fall - rise != high)
+      fail($sformatf("rst_core_n was high for %0d cycles between the pulses, not %0d", core_fall - rise, high));
+  endtask
+
+  // Once the drain window is over, new lookups of the same subtree take contexts and their requests
+  // are held. The answers owed from before the reset then arrive ahead of the new ones, each with a
+  // node that would end its walk on STALE_RESULT. Every one must be dropped and counted.
+  task automatic late_answers(int count, string where);
+    int guard = 0;
+    int owed = old_owed();
+    int aliased = 0;
+    int after_window;
+
+    while (ready_after_reset < 0) begin
+      @(posedge clk_core);
+      if (++guard > 4 * DRAIN_CYCLES) fail("lkp_ready stayed low long after the drain window");
+    end
+
+    // new lookups on the old contexts
+    for (int i = 0; i < count; i++) stream_add(pick(1 << GROUP_V6_WORKLOAD, 0, PICK_ANY), fresh_tag());
+    guard = 0;
+    while (fab_count[0] < owed + count) begin
+      @(posedge clk_core);
+      if (++guard > 8 * count + 400)
+        fail($sformatf("only %0d of %0d new requests reached channel 0", fab_count[0] - owed, count));
+    end
+
+    // old answers first
+    for (int i = 0; i < fab_count[0]; i++) begin
+      if (fab_kind[0][i] != BEFORE_RESET) continue;
+      if (fab_tag[0][i][9] == epoch)
+        fail($sformatf("old request tag %h carries the epoch of the new requests", fab_tag[0][i]));
+      for (int j = 0; j < fab_count[0]; j++)
+        if (fab_kind[0][j] == FROM_REQUEST && fab_tag[0][j][8:0] == fab_tag[0][i][8:0]) aliased++;
+      fab_due[0][i] = core_cycle;
+      fab_data[0][i] = stale_node();
+    end
+    if (aliased == 0) fail("no old answer carries the engine and context of a new request");
+    after_window = core_cycle - core_rise - 3 - ready_after_reset;
+    guard = 0;
+    while (old_owed() > 0) begin
+      @(posedge clk_core);
+      if (++guard > 8 * owed) fail($sformatf("%0d of %0d old answers were not taken", old_owed(), owed));
+    end
+
+    // then the new answers
+    latency_min = 24;
+    latency_max = 24;
+    for (int i = 0; i < fab_count[0]; i++) fab_due[0][i] = core_cycle;
+    wait_quiet(20000);
+    if (count_old != owed) fail($sformatf("%0d old answers taken, %0d were owed", count_old, owed));
+    check_counters(where);
+    $display("%0d old answers offered from %0d cycles after the drain window, %0d of them on the context of a new lookup",
+             owed, after_window, aliased);
+  endtask
+
+  // A response owed from before a clk_core reset comes after the drain window.
+  task automatic test_epoch_late();
+    start_up();
+    hold_lookups(64);
+    core_reset(4);
+    late_answers(64, "old answers after the drain window");
+  endtask
+
+  // Two resets with no request between them, then the answers owed from before the first: two pulses
+  // of rst_core_n one cycle apart, and a second reset inside the drain window. Each case has exactly
+  // two resets, so a toggle on every reset would bring the old epoch back.
+  task automatic test_epoch_twice();
+    int toggles;
+    start_up();
+
+    // pulses one cycle apart
+    hold_lookups(64);
+    toggles = epoch_toggles;
+    core_reset_pair(4, 1, 4);
+    if (epoch_toggles != toggles + 1)
+      fail($sformatf("the epoch toggled %0d times over two resets with no request between them",
+                     epoch_toggles - toggles));
+    late_answers(64, "old answers after two pulses of rst_core_n");
+
+    // second reset in the drain window
+    hold_lookups(64);
+    toggles = epoch_toggles;
+    core_reset(4);
+    core_wait(100);
+    if (ready_after_reset >= 0) fail("lkp_ready rose before the second reset");
+    core_reset(4);
+    if (epoch_toggles != toggles + 1)
+      fail($sformatf("the epoch toggled %0d times over two resets with no request between them",
+                     epoch_toggles - toggles));
+    late_answers(64, "old answers after a reset in the drain window");
+  endtask
+
+  // Each reset alone in mid-traffic, once at each epoch value. A REVISION read is offered in the
+  // first cycle after the clk_cfg reset, and another waits through the clk_core reset. A lookup and
+  // the answers to old requests are offered as the clk_core reset ends.
+  task automatic test_epoch_resets();
+    bit [1:0] core_seen = '0;
+    bit [1:0] cfg_seen = '0;
+    int requests;
+
+    start_up();
+    random_fabric(5, 40);
+    tag_filler = 1'b1;
+    res_ready_percent = 85;
+    lkp_interval = 3;
+    for (int round = 0; round < 2; round++) begin
+      add_random(600, ALL, -1);
+      core_wait(300);
+      if (!epoch_known) fail("no request was taken before the resets");
+
+      // clk_cfg alone
+      cfg_seen[epoch] = 1'b1;
+      requests = count_requests;
+      cfg_reset_then_read(rnd_range(4, 8), round == 1, REG_REVISION, REVISION_VALUE);
+      core_wait(200);
+      if (count_requests == requests) fail("no request was taken after the clk_cfg reset");
+
+      // clk_core alone
+      core_seen[epoch] = 1'b1;
+      for (int c = 0; c < 4; c++) inject(c, 16'(rnd()), rnd_wide(), 8);
+      fork
+        begin
+          core_reset(rnd_range(16, 24));
+          if (!lkp_pending) fail("no lookup was offered as the clk_core reset ended");
+          if (!(rsp_busy[0] || rsp_busy[1] || rsp_busy[2] || rsp_busy[3]))
+            fail("no response was offered as the clk_core reset ended");
+        end
+        begin
+          core_wait(2);
+          reg_expect(REG_REVISION, REVISION_VALUE);
+          if (!(core_rise > core_fall && cfg_last_ack_core > core_rise))
+            fail("a read offered during the clk_core reset was acknowledged before the reset ended");
+        end
+      join
+      wait_quiet(40000);
+      check_counters($sformatf("after resets of each domain, round %0d", round));
+      reg_expect(REG_REVISION, REVISION_VALUE);
+    end
+    if (core_seen != 2'b11) fail("the clk_core resets in traffic did not meet both epoch values");
+    if (cfg_seen != 2'b11) fail("the clk_cfg resets in traffic did not meet both epoch values");
+  endtask
+
   task automatic run_test();
     case (test_name)
       "smoke":         test_smoke();
@@ -2169,6 +2363,9 @@
       "workload":      test_workload();
       "reset_drain":   test_reset_drain();
       "parked_load":   test_parked_load();
+      "epoch_late":    test_epoch_late();
+      "epoch_twice":   test_epoch_twice();
+      "epoch_resets":  test_epoch_resets();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/design.json
+++ b/design.json
@@ -62,10 +62,10 @@
       "+test=smoke",
       "+test=lookups",
       "+test=control",
-      "+test=reset_core",
+      "+test=reset_core,epoch_resets",
       "+test=reset_cfg",
       "+test=reset_read",
-      "+test=stale,reset_drain",
+      "+test=stale,reset_drain,epoch_late,epoch_twice",
       "+test=backpressure",
       "+test=finite_buffer,parked_load",
       "+test=mixed",
