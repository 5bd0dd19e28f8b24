--- a/tests/xcheck/netlist_flops.py
+++ b/tests/xcheck/netlist_flops.py
@@ -5,6 +5,7 @@
 # Synthesis keeps register names and adds a suffix for the flop kind, which can change from one run
 # to the next, so the netlist run finds each flop by its register name.
 REGISTERS = {
+    "XCHECK_STAGE_TWO": "u_reset_core.second_stage_n",
     "XCHECK_STAGE_THREE": "u_reset_core.third_stage_n",
     "XCHECK_EPOCH": "u_epoch.epoch",
     "XCHECK_SENT": "u_epoch.sent",
--- a/tests/xcheck/tb_xcheck.sv
+++ b/tests/xcheck/tb_xcheck.sv
@@ -155,6 +155,7 @@
   // netlist_flops.py finds. The flops of synthesis and the scan flops of the layout have only QN.
   // The cell models keep their state in a primitive, which a force and release of QN leaves at x, so
   // the netlist run forces D across one clock edge instead.
+  logic stage_two_n;
   logic stage_three_n;
   logic epoch_now;
   logic sent_now;
@@ -164,6 +165,7 @@
 `ifdef NETLIST
   `include "netlist_flops.svh"
 
+  assign stage_two_n = ~`XCHECK_STAGE_TWO .QN;
   assign stage_three_n = ~`XCHECK_STAGE_THREE .QN;
   assign epoch_now = ~`XCHECK_EPOCH .QN;
   assign sent_now = ~`XCHECK_SENT .QN;
@@ -177,6 +179,7 @@
     release `XCHECK_SENT .D;
   endtask
 `else
+  assign stage_two_n = dut.u_reset_core.second_stage_n;
   assign stage_three_n = dut.u_reset_core.third_stage_n;
   assign epoch_now = dut.u_epoch.epoch;
   assign sent_now = dut.u_epoch.sent;
@@ -393,6 +396,41 @@
     end
   end
 
+  // RESPONSE READY FROM THE PORT RESET
+  // Ready comes from the port-open register, which takes the port reset (stage 2 or 3 asserted) a
+  // cycle later, through one gate with the second skid entry's valid register, which only the logic
+  // reset clears a cycle after that. From the cycle after the port reset is known, ready must be
+  // known, and low in each cycle after one with the port reset asserted.
+  logic port_reset;
+  logic port_reset_before = 1'bx;   // at the falling edge of the cycle before
+  realtime port_reset_known = -1.0;
+  int  ready_samples = 0;
+  int  ready_unknown [4] = '{default: 0};
+  int  ready_high_in_reset [4] = '{default: 0};
+  realtime ready_first_bad [4];
+  logic ready_first_value [4];
+
+  assign port_reset = ~(stage_two_n & stage_three_n);
+
+  always @(negedge clk_core) begin
+    if (!$isunknown(port_reset_before)) begin
+      ready_samples++;
+      for (int c = 0; c < 4; c++) begin
+        if ($isunknown(rsp_ready[c]) || (port_reset_before === 1'b1 && rsp_ready[c] !== 1'b0)) begin
+          if (ready_unknown[c] + ready_high_in_reset[c] == 0) begin
+            ready_first_bad[c] = $realtime;
+            ready_first_value[c] = rsp_ready[c];
+          end
+          if ($isunknown(rsp_ready[c])) ready_unknown[c]++;
+          else ready_high_in_reset[c]++;
+        end
+      end
+    end else if (!$isunknown(port_reset)) begin
+      port_reset_known = $realtime;
+    end
+    port_reset_before = port_reset;
+  end
+
   // RESULT
   int  results = 0;
   string result_errors [$];
@@ -411,6 +449,7 @@
   initial begin
     int failed;
     int checks;
+    int ready_bad;
 
     #RESET_HOLD;
     rst_core_n = 1'b1;
@@ -426,7 +465,7 @@
 
     // VERDICT
     failed = 0;
-    checks = SIGNALS + 7;
+    checks = SIGNALS + 8;
     for (int i = 0; i < SIGNALS; i++) begin
       if (unknown_samples[i] != 0) begin
         failed++;
@@ -437,6 +476,25 @@
       end
     end
 
+    ready_bad = 0;
+    for (int c = 0; c < 4; c++) ready_bad += ready_unknown[c] + ready_high_in_reset[c];
+    if (ready_samples == 0) begin
+      failed++;
+      $error("the port reset of clk_core never became known");
+    end else if (ready_bad != 0) begin
+      failed++;
+      for (int c = 0; c < 4; c++) begin
+        if (ready_unknown[c] + ready_high_in_reset[c] != 0) begin
+          $error("ch%0d_rsp_ready unknown in %0d and high after the port reset in %0d of %0d samples from the cycle after the port reset was known at %0.3f ns, first at %0.3f ns as %b",
+                 c, ready_unknown[c], ready_high_in_reset[c], ready_samples, port_reset_known,
+                 ready_first_bad[c], ready_first_value[c]);
+        end
+      end
+    end else begin
+      $display("chN_rsp_ready known in all %0d samples from the cycle after the port reset was known at %0.3f ns, and low after each cycle with it asserted",
+               ready_samples, port_reset_known);
+    end
+
     // A design whose clocks or resets never reached its registers could pass the checks above, so the
     // core must also have left reset and its drain window.
     if (lkp_ready !== 1'b1) begin
