diff -ruN a/rtl/housefly_lpm.sv b/rtl/housefly_lpm.sv
--- a/rtl/housefly_lpm.sv
+++ b/rtl/housefly_lpm.sv
@@ -295,7 +295,7 @@
     .scan_en      (scan_en),
     .epoch        (epoch),
     .ch_rsp_valid (ch_rsp_valid),
-    .ch_rsp_ready (ch_rsp_ready),
+    .ch_ready     (ch_rsp_ready),
     .ch_rsp_data  (ch_rsp_data),
     .ch_rsp_tag   (ch_rsp_tag),
     .eng_valid    (rsp_valid),
diff -ruN a/rtl/lpm_pkg.sv b/rtl/lpm_pkg.sv
--- a/rtl/lpm_pkg.sv
+++ b/rtl/lpm_pkg.sv
@@ -63,6 +63,6 @@
 
   // IDENTIFIER
   localparam logic [31:0] ID_BASE = 32'h4C504D00;   // plus ENGINES
-  localparam logic [7:0]  REVISION = 8'h12;          // major and minor release, a nibble each
+  localparam logic [7:0]  REVISION = 8'h13;          // major and minor release, a nibble each
 
 endpackage
diff -ruN a/rtl/lpm_rsp_xbar.sv b/rtl/lpm_rsp_xbar.sv
--- a/rtl/lpm_rsp_xbar.sv
+++ b/rtl/lpm_rsp_xbar.sv
@@ -6,7 +6,7 @@
   input  logic                      scan_en,
   input  logic                      epoch,
   input  logic [3:0]                ch_rsp_valid,
-  output logic [3:0]                ch_rsp_ready,     // registered, low while rst_port
+  output logic [3:0]                ch_ready,         // port open and second entry empty, through one gate
   input  logic [3:0][511:0]         ch_rsp_data,
   input  logic [3:0][15:0]          ch_rsp_tag,
   output logic [ENGINES-1:0]        eng_valid,
@@ -29,7 +29,6 @@
   logic [3:0]                           head_valid;
   logic [3:0]                           spare_valid;
   logic [3:0]                           spare_valid_next;
-  logic [3:0]                           spare_taken_next;   // as spare_valid_next, counting every response taken
   logic [3:0][NODE_BITS-1:0]            head_node;
   logic [3:0][ENTRY_TAG_BITS-1:0]       head_tag;   // engine and context only
   logic [3:0][1:0]                      head_engine;
@@ -51,17 +50,16 @@
 
     assign used_node = {ch_rsp_data[c][315:288], ch_rsp_data[c][283:256], ch_rsp_data[c][255:128], ch_rsp_data[c][126:0]};
 
-    assign push[c] = ch_rsp_valid[c] & ch_rsp_ready[c];
+    assign push[c] = ch_rsp_valid[c] & ch_ready[c];
     assign stale[c] = push[c] & (ch_rsp_tag[c][lpm_pkg::TAG_EPOCH_BIT] ^ epoch);
     assign push_current[c] = push[c] & ~stale[c];
 
     // A response of the other epoch is written like any other, but its valid bit stays clear, so the
-    // data clock enables and the steering keep their logic. Ready keeps its logic too: such a response
-    // that lands in the second entry holds ready low for one cycle, as any other response would.
+    // data clock enables and the steering keep their logic. Ready follows the second entry's valid bit,
+    // so such a response costs the channel no cycle.
     assign head_load = (~head_valid[c] | pop[c]) & (spare_valid[c] | push[c]);
     assign spare_load = push[c] & head_valid[c] & ~pop[c];
     assign spare_valid_next[c] = (spare_valid[c] | (spare_load & push_current[c])) & ~pop[c];
-    assign spare_taken_next[c] = (spare_valid[c] | spare_load) & ~pop[c];
 
     lpm_clock_gate u_head_gate (
       .clk         (clk),
@@ -108,14 +106,23 @@
     end
   end
 
+  // PORT OPEN AND READY
+  // Ready is low while the second entry holds a current response, and in the cycle after one with
+  // rst_port asserted. It comes from two registers through one gate, so that the long path from
+  // ch_rsp_valid still ends at the second entry's valid register. The port-open registers keep the
+  // name of the ready registers that they replace, ch_rsp_ready.
+  logic [3:0] ch_rsp_ready;   // port open: rst_port delayed by one cycle
+
   always_ff @(posedge clk) begin
     if (rst_port) begin
       ch_rsp_ready <= '0;
     end else begin
-      ch_rsp_ready <= ~spare_taken_next;
+      ch_rsp_ready <= '1;
     end
   end
 
+  assign ch_ready = ch_rsp_ready & ~spare_valid;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ch_rsp_taken <= '0;
