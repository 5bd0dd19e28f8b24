--- a/rtl/housefly_lpm.sv
+++ b/rtl/housefly_lpm.sv
@@ -150,6 +150,7 @@
   logic [31:0]                core_rdata;
 
   logic [15:0]                unused_scan_in;
+  logic                       epoch;
 
   // SCAN
   // The chains are stitched after placement, so the RTL leaves scan_in open and scan_out low.
@@ -278,11 +279,21 @@
   assign ch2_req_tag = ch_req_tag[2];
   assign ch3_req_tag = ch_req_tag[3];
 
+  // The tag's epoch bit tells responses to requests sent before the last reset from new ones.
+  lpm_epoch u_epoch (
+    .clk          (clk_core),
+    .rst          (rst_core),
+    .ch_req_valid (ch_req_valid),
+    .ch_req_ready (ch_req_ready),
+    .epoch        (epoch)
+  );
+
   lpm_rsp_xbar #(.ENGINES(ENGINES)) u_xbar (
     .clk          (clk_core),
     .rst          (rst_core),
     .rst_port     (rst_core_port),
     .scan_en      (scan_en),
+    .epoch        (epoch),
     .ch_rsp_valid (ch_rsp_valid),
     .ch_rsp_ready (ch_rsp_ready),
     .ch_rsp_data  (ch_rsp_data),
@@ -300,6 +311,7 @@
     .rst          (rst_core),
     .rst_port     (rst_core_port),
     .scan_en      (scan_en),
+    .epoch        (epoch),
     .eng_valid    (req_valid),
     .eng_node     (req_node),
     .eng_channel  (req_channel),
--- a/rtl/lpm_cfg_regs.sv
+++ b/rtl/lpm_cfg_regs.sv
@@ -33,6 +33,8 @@
   input  logic [3:0]         xbar_drop_events
 );
 
+  logic [7:0]  revision;
+
   typedef enum logic [1:0] {
     PHASE_IDLE,
     PHASE_DECODE,
@@ -68,6 +70,11 @@
   logic [31:0] dropped;
   logic [31:0] parked;
 
+  // REVISION
+  lpm_revision #(.VALUE(lpm_pkg::REVISION)) u_revision (
+    .revision (revision)
+  );
+
   // REQUEST SYNCHRONIZER
   lpm_sync #(.WIDTH(1)) u_req_sync (
     .clk (clk),
@@ -156,6 +163,7 @@
       lpm_pkg::REG_INTERLEAVE: register_value = {27'd0, interleave};
       lpm_pkg::REG_DEFAULT_V4: register_value = {4'd0, default_v4};
       lpm_pkg::REG_DEFAULT_V6: register_value = {4'd0, default_v6};
+      lpm_pkg::REG_REVISION:   register_value = {24'd0, revision};
       lpm_pkg::REG_LOOKUPS:    register_value = lookups;
       lpm_pkg::REG_RESULTS:    register_value = results;
       lpm_pkg::REG_STEPS:      register_value = steps;
--- a/rtl/lpm_epoch.sv
+++ b/rtl/lpm_epoch.sv
@@ -0,0 +1,32 @@
+// Reset epoch of the node tags, toggled by a clk_core reset that follows a request transfer.
+module lpm_epoch (
+  input  logic       clk,
+  input  logic       rst,
+  input  logic [3:0] ch_req_valid,
+  input  logic [3:0] ch_req_ready,
+  output logic       epoch
+);
+
+  logic sent;
+  logic transfer;
+
+  assign transfer = |(ch_req_valid & ch_req_ready);
+
+  // Neither flop has a reset, so the epoch survives the reset that it marks, and any power-up value is
+  // correct. The ports are closed once stage 3 of the synchronizer asserts, so no transfer sets the
+  // flag again inside the reset, and a second reset with no request between keeps the epoch.
+  always_ff @(posedge clk) begin
+    if (rst && sent) begin
+      epoch <= ~epoch;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst && sent) begin
+      sent <= 1'b0;
+    end else if (transfer) begin
+      sent <= 1'b1;
+    end
+  end
+
+endmodule
--- a/rtl/lpm_pkg.sv
+++ b/rtl/lpm_pkg.sv
@@ -30,6 +30,7 @@
   // TAG
   localparam int TAG_CONTEXT_LSB = 0;
   localparam int TAG_ENGINE_LSB  = 7;
+  localparam int TAG_EPOCH_BIT   = 9;
 
   // STATE ROW
   localparam int STATE_STEP_LSB       = 0;    // 3 bits
@@ -48,6 +49,7 @@
   localparam logic [15:0] REG_INTERLEAVE = 16'h0001;
   localparam logic [15:0] REG_DEFAULT_V4 = 16'h0002;
   localparam logic [15:0] REG_DEFAULT_V6 = 16'h0003;
+  localparam logic [15:0] REG_REVISION   = 16'h0004;
   localparam logic [15:0] REG_LOOKUPS    = 16'h0010;
   localparam logic [15:0] REG_RESULTS    = 16'h0011;
   localparam logic [15:0] REG_STEPS      = 16'h0012;
@@ -61,5 +63,6 @@
 
   // IDENTIFIER
   localparam logic [31:0] ID_BASE = 32'h4C504D00;   // plus ENGINES
+  localparam logic [7:0]  REVISION = 8'h12;          // major and minor release, a nibble each
 
 endpackage
--- a/rtl/lpm_req_arb.sv
+++ b/rtl/lpm_req_arb.sv
@@ -4,6 +4,7 @@
   input  logic                      rst,
   input  logic                      rst_port,
   input  logic                      scan_en,
+  input  logic                      epoch,
   input  logic [ENGINES-1:0]        eng_valid,
   input  logic [ENGINES-1:0][27:0]  eng_node,
   input  logic [ENGINES-1:0][1:0]   eng_channel,
@@ -99,7 +100,7 @@
     // PINS
     assign ch_req_valid[c] = out_valid;
     assign ch_req_addr[c] = {4'b0000, out_entry[ENTRY_BITS-1 -: NODE_BITS]};
-    assign ch_req_tag[c] = {7'b0000000, out_entry[lpm_pkg::ENGINE_BITS + lpm_pkg::CONTEXT_BITS - 1:0]};
+    assign ch_req_tag[c] = {6'b000000, epoch, out_entry[lpm_pkg::ENGINE_BITS + lpm_pkg::CONTEXT_BITS - 1:0]};
   end
 
   // GRANT TO ENGINES
--- a/rtl/lpm_revision.sv
+++ b/rtl/lpm_revision.sv
@@ -0,0 +1,21 @@
+// Revision number driven by one tie-high and tie-low pair a bit, so that a metal change can set it.
+module lpm_revision #(parameter logic [7:0] VALUE = 8'h12) (
+  output logic [7:0] revision
+);
+
+  for (genvar b = 0; b < 8; b++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
+      .H (high)
+    );
+
+    (* keep *) TIELOx1_ASAP7_75t_R u_low (
+      .L (low)
+    );
+
+    assign revision[b] = VALUE[b] ? high : low;
+  end
+
+endmodule
--- a/rtl/lpm_rsp_xbar.sv
+++ b/rtl/lpm_rsp_xbar.sv
@@ -4,6 +4,7 @@
   input  logic                      rst,
   input  logic                      rst_port,
   input  logic                      scan_en,
+  input  logic                      epoch,
   input  logic [3:0]                ch_rsp_valid,
   output logic [3:0]                ch_rsp_ready,     // registered, low while rst_port
   input  logic [3:0][511:0]         ch_rsp_data,
@@ -12,7 +13,7 @@
   output logic [ENGINES-1:0][6:0]   eng_context,
   output logic [ENGINES-1:0][310:0] eng_node,
   input  logic [ENGINES-1:0]        eng_ready,        // registered in the engine
-  output logic [3:0]                drop_events,      // per channel: response with engine >= ENGINES dropped
+  output logic [3:0]                drop_events,      // per channel: response of the other epoch, or with engine >= ENGINES, dropped
   output logic [3:0]                ch_rsp_taken      // per channel: response taken in the cycle before
 );
 
@@ -21,11 +22,14 @@
   localparam logic [3:0] ENGINE_PRESENT = 4'((1 << ENGINES) - 1);
 
   logic [3:0]                           push;
+  logic [3:0]                           push_current;   // taken and of the current epoch
+  logic [3:0]                           stale;          // taken and of the other epoch
   logic [3:0]                           pop;
   logic [3:0]                           drop;
   logic [3:0]                           head_valid;
   logic [3:0]                           spare_valid;
   logic [3:0]                           spare_valid_next;
+  logic [3:0]                           spare_taken_next;   // as spare_valid_next, counting every response taken
   logic [3:0][NODE_BITS-1:0]            head_node;
   logic [3:0][ENTRY_TAG_BITS-1:0]       head_tag;   // engine and context only
   logic [3:0][1:0]                      head_engine;
@@ -48,9 +52,16 @@
     assign used_node = {ch_rsp_data[c][315:288], ch_rsp_data[c][283:256], ch_rsp_data[c][255:128], ch_rsp_data[c][126:0]};
 
     assign push[c] = ch_rsp_valid[c] & ch_rsp_ready[c];
+    assign stale[c] = push[c] & (ch_rsp_tag[c][lpm_pkg::TAG_EPOCH_BIT] ^ epoch);
+    assign push_current[c] = push[c] & ~stale[c];
+
+    // A response of the other epoch is written like any other, but its valid bit stays clear, so the
+    // data clock enables and the steering keep their logic. Ready keeps its logic too: such a response
+    // that lands in the second entry holds ready low for one cycle, as any other response would.
     assign head_load = (~head_valid[c] | pop[c]) & (spare_valid[c] | push[c]);
     assign spare_load = push[c] & head_valid[c] & ~pop[c];
-    assign spare_valid_next[c] = (spare_valid[c] | spare_load) & ~pop[c];
+    assign spare_valid_next[c] = (spare_valid[c] | (spare_load & push_current[c])) & ~pop[c];
+    assign spare_taken_next[c] = (spare_valid[c] | spare_load) & ~pop[c];
 
     lpm_clock_gate u_head_gate (
       .clk         (clk),
@@ -92,7 +103,7 @@
       head_valid <= '0;
       spare_valid <= '0;
     end else begin
-      head_valid <= (head_valid & ~pop) | spare_valid | push;
+      head_valid <= (head_valid & ~pop) | spare_valid | push_current;
       spare_valid <= spare_valid_next;
     end
   end
@@ -101,7 +112,7 @@
     if (rst_port) begin
       ch_rsp_ready <= '0;
     end else begin
-      ch_rsp_ready <= ~spare_valid_next;
+      ch_rsp_ready <= ~spare_taken_next;
     end
   end
 
@@ -119,17 +130,22 @@
     assign pop[c] = drop[c] | (|grant_by_channel[c]);
   end
 
-  // With four engines every engine number exists, so no register is kept for a pulse that never comes.
+  // With four engines every engine number exists, so only the epoch drops are counted, in the cycle
+  // in which the response is taken.
   if (ENGINES < 4) begin : g_drop_events
+    logic [3:0] drop_q;
+
     always_ff @(posedge clk) begin
       if (rst) begin
-        drop_events <= '0;
+        drop_q <= '0;
       end else begin
-        drop_events <= drop;
+        drop_q <= drop;
       end
     end
-  end else begin : g_no_drop_events
-    assign drop_events = '0;
+
+    assign drop_events = drop_q | stale;
+  end else begin : g_stale_events
+    assign drop_events = stale;
   end
 
   // ROUND-ROBIN AND STEERING PER ENGINE
--- a/sim/TIEHIx1_ASAP7_75t_R.v
+++ b/sim/TIEHIx1_ASAP7_75t_R.v
@@ -0,0 +1,8 @@
+// Behavioural model of the ASAP7 tie-high cell for the project's own simulations.
+module TIEHIx1_ASAP7_75t_R (
+  output H
+);
+
+  assign H = 1'b1;
+
+endmodule
--- a/sim/TIELOx1_ASAP7_75t_R.v
+++ b/sim/TIELOx1_ASAP7_75t_R.v
@@ -0,0 +1,8 @@
+// Behavioural model of the ASAP7 tie-low cell for the project's own simulations.
+module TIELOx1_ASAP7_75t_R (
+  output L
+);
+
+  assign L = 1'b0;
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -5,6 +5,8 @@
     "rtl/lpm_clock_gate.sv",
     "rtl/lpm_sync.sv",
     "rtl/lpm_reset_sync.sv",
+    "rtl/lpm_revision.sv",
+    "rtl/lpm_epoch.sv",
     "rtl/lpm_sram_2048x39.sv",
     "rtl/lpm_sram_128x64_1r1w.sv",
     "rtl/lpm_root_table.sv",
--- a/tb/sim_files.f
+++ b/tb/sim_files.f
@@ -1,10 +1,14 @@
 sim/fakeram7_2048x39.sv
 sim/fakeregfile_128x64.sv
 sim/ICGx1_ASAP7_75t_R.v
+sim/TIEHIx1_ASAP7_75t_R.v
+sim/TIELOx1_ASAP7_75t_R.v
 rtl/lpm_pkg.sv
 rtl/lpm_clock_gate.sv
 rtl/lpm_sync.sv
 rtl/lpm_reset_sync.sv
+rtl/lpm_revision.sv
+rtl/lpm_epoch.sv
 rtl/lpm_sram_2048x39.sv
 rtl/lpm_sram_128x64_1r1w.sv
 rtl/lpm_root_table.sv
