diff -ru a/rtl/counter_core.v b/rtl/counter_core.v
--- a/rtl/counter_core.v
+++ b/rtl/counter_core.v
@@ -7,9 +7,10 @@
   input  wire        count_split,
   input  wire        count_seq,
   input  wire        count_stall,
+  input  wire [2:0]  link_status,
   input  wire        ring_ack,
   output reg         request,
-  output reg  [79:0] snapshot
+  output reg  [82:0] snapshot
 );
 
   // EVENT REGISTERS
@@ -132,7 +133,7 @@
   );
 
   always @(posedge snapshot_clk) begin
-    snapshot <= {stalls, sequences, splits, blocks};
+    snapshot <= {link_status, stalls, sequences, splits, blocks};
   end
 
 endmodule
diff -ru a/rtl/counter_ring.v b/rtl/counter_ring.v
--- a/rtl/counter_ring.v
+++ b/rtl/counter_ring.v
@@ -3,9 +3,9 @@
   input  wire        clk,
   input  wire        rst,
   input  wire        core_request,
-  input  wire [79:0] core_snapshot,
+  input  wire [82:0] core_snapshot,
   output reg         ack,
-  output reg  [79:0] copy
+  output reg  [82:0] copy
 );
 
   wire request_sync;
@@ -24,7 +24,7 @@
   always @(posedge clk) begin
     if (rst) begin
       ack <= 1'b0;
-      copy <= 80'd0;
+      copy <= 83'd0;
     end else begin
       if (take) begin
         copy <= core_snapshot;
diff -ru a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,34 +1,34 @@
-rtl/clock_gate.v
-rtl/sync_2ff.v
-rtl/reset_sync.v
-rtl/sram_rf64x64.v
-rtl/sram_sp256x64.v
-rtl/sram_sp256x34.v
-rtl/block_hist.v
-rtl/chunk_hist.v
-rtl/config_core.v
-rtl/log_table_rom.v
-rtl/entropy_term.v
-rtl/cost_est.v
-rtl/counter_core.v
-rtl/config_ring.v
-rtl/counter_ring.v
-rtl/ring_node.v
-rtl/seq_intake.v
-rtl/splitter.v
-rtl/csa_reduce.v
-rtl/row_accumulate.v
-rtl/mode_cost.v
-rtl/mode_select.v
-rtl/normalizer.v
-rtl/reciprocal.v
-rtl/stage_a.v
-rtl/stage_b_ctrl.v
-rtl/streamer.v
-rtl/symbol_tt.v
-rtl/table_buffer.v
-rtl/table_build.v
-rtl/table_desc.v
-rtl/transform_arbiter.v
-rtl/stage_b.v
-rtl/fse_table_stage.v
+clock_gate.v
+sync_2ff.v
+reset_sync.v
+sram_rf64x64.v
+sram_sp256x64.v
+sram_sp256x34.v
+block_hist.v
+chunk_hist.v
+config_core.v
+log_table_rom.v
+entropy_term.v
+cost_est.v
+counter_core.v
+config_ring.v
+counter_ring.v
+ring_node.v
+seq_intake.v
+splitter.v
+csa_reduce.v
+row_accumulate.v
+mode_cost.v
+mode_select.v
+normalizer.v
+reciprocal.v
+stage_a.v
+stage_b_ctrl.v
+streamer.v
+symbol_tt.v
+table_buffer.v
+table_build.v
+table_desc.v
+transform_arbiter.v
+stage_b.v
+fse_table_stage.v
diff -ru a/rtl/fse_table_stage.v b/rtl/fse_table_stage.v
--- a/rtl/fse_table_stage.v
+++ b/rtl/fse_table_stage.v
@@ -92,6 +92,7 @@
   wire [4:0]  in_of;
   wire        in_frame_end;
   wire        in_mark;
+  wire [2:0]  link_status;
 
   seq_intake u_intake (
     .clk          (core_clk),
@@ -107,7 +108,8 @@
     .in_ml        (in_ml),
     .in_of        (in_of),
     .in_frame_end (in_frame_end),
-    .in_mark      (in_mark)
+    .in_mark      (in_mark),
+    .link_status  (link_status)
   );
 
   // The synchronized reset gates the handshakes directly, so no transfer is made while the logic behind them is in reset.
@@ -486,7 +488,7 @@
 
   // COUNTERS
   wire        cnt_request;
-  wire [79:0] cnt_snapshot;
+  wire [82:0] cnt_snapshot;
   wire        cnt_ack;
 
   counter_core u_cnt_core (
@@ -497,6 +499,7 @@
     .count_split (desc_valid && desc_ready && desc_data[58]),
     .count_seq   (take),
     .count_stall (seq_valid && !seq_ready),
+    .link_status (link_status),
     .ring_ack    (cnt_ack),
     .request     (cnt_request),
     .snapshot    (cnt_snapshot)
diff -ru a/rtl/ring_node.v b/rtl/ring_node.v
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -18,7 +18,7 @@
 
   // COUNTER HANDSHAKE
   input  wire        cnt_request,
-  input  wire [79:0] cnt_snapshot,
+  input  wire [82:0] cnt_snapshot,
   output wire        cnt_ack
 );
 
@@ -27,11 +27,13 @@
   localparam [7:0] ADDRESS_TABLE_LOG = 8'h02;
   localparam [7:0] ADDRESS_SPLIT_PENALTY = 8'h03;
   localparam [7:0] ADDRESS_CONTROL = 8'h04;
+  localparam [7:0] ADDRESS_REVISION = 8'h0F;
   localparam [7:0] ADDRESS_BLOCKS = 8'h10;
   localparam [7:0] ADDRESS_SPLITS = 8'h11;
   localparam [7:0] ADDRESS_SEQ_LO = 8'h12;
   localparam [7:0] ADDRESS_SEQ_HI = 8'h13;
   localparam [7:0] ADDRESS_STALLS = 8'h14;
+  localparam [7:0] ADDRESS_LINK_STATUS = 8'h15;
 
   // TRANSACTION DECODE
   // The word after a header is its data word whatever its bit 15.
@@ -104,7 +106,7 @@
   end
 
   // COUNTER COPY
-  wire [79:0] counters;
+  wire [82:0] counters;
   reg  [15:0] seq_hi_captured;
 
   always @(posedge clk) begin
@@ -125,11 +127,13 @@
       ADDRESS_TABLE_LOG: read_value = {4'd0, limit_of, limit_ml, limit_ll};
       ADDRESS_SPLIT_PENALTY: read_value = split_penalty;
       ADDRESS_CONTROL: read_value = {15'd0, split_enable};
+      ADDRESS_REVISION: read_value = 16'd1;
       ADDRESS_BLOCKS: read_value = counters[15:0];
       ADDRESS_SPLITS: read_value = counters[31:16];
       ADDRESS_SEQ_LO: read_value = counters[47:32];
       ADDRESS_SEQ_HI: read_value = seq_hi_captured;
       ADDRESS_STALLS: read_value = counters[79:64];
+      ADDRESS_LINK_STATUS: read_value = {13'd0, counters[82:80]};
       default: read_value = 16'd0;
     endcase
   end
diff -ru a/rtl/seq_intake.v b/rtl/seq_intake.v
--- a/rtl/seq_intake.v
+++ b/rtl/seq_intake.v
@@ -19,7 +19,10 @@
   output reg  [5:0]  in_ml,
   output reg  [4:0]  in_of,
   output reg         in_frame_end,
-  output reg         in_mark
+  output reg         in_mark,
+
+  // LINK STATUS
+  output reg  [2:0]  link_status
 );
 
   // CLOSING SEQUENCE
@@ -49,6 +52,20 @@
     end
   end
 
+  // LINK STATUS
+  // A taken sequence sets a flag for each code or reserved bit that the link's contract excludes; only a core reset clears them.
+  wire ll_over = ll_code > 6'd35;
+  wire ml_over = ml_code > 6'd52;
+  wire reserved_set = |seq_data[23:19];
+
+  always @(posedge clk) begin
+    if (rst) begin
+      link_status <= 3'd0;
+    end else begin
+      link_status <= link_status | ({reserved_set, ml_over, ll_over} & {3{take}});
+    end
+  end
+
   // The codes load every cycle; in_valid says when they count.
   always @(posedge clk) begin
     in_ll <= ll_clamped;
