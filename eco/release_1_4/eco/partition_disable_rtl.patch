--- rtl/hrc_band.sv
+++ rtl/hrc_band.sv
@@ -24,6 +24,7 @@
   input  logic                  flush_mark,
   input  logic                  flush_hold,
   input  logic                  discard_all,
+  input  logic [3:0]            match_disable,
 
   input  logic                  tmpl_valid,
   output logic                  tmpl_ready,
@@ -159,6 +160,7 @@
     .flush_mark(flush_mark),
     .flush_hold(flush_hold),
     .discard_all(discard_all),
+    .match_disable(match_disable),
     .template_hold(tmpl_valid),
     .queue_busy(queue_busy),
     .wr_swath(wr_swath),
--- rtl/hrc_decoder.sv
+++ rtl/hrc_decoder.sv
@@ -41,6 +41,7 @@
   output logic [31:0]  col_offset,
   output logic [31:0]  row_offset,
   output logic [15:0]  swath_lines,
+  output logic [3:0]   match_disable,
 
   input  logic [4:0]   thr_class,
   output logic [15:0]  thr_nominal,
@@ -217,6 +218,16 @@
   always_ff @(posedge swath_lines_clk)
     swath_lines <= rst_n ? config_data[15:0] : '0;
 
+  // Partition disable
+  // Loaded through a data enable on the free clock, so that it needs no gate of its own. A value
+  // with all four bits set would leave no partition to score, so it is ignored.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      match_disable <= '0;
+    else if (config_write && config_address == CFG_MATCH_DISABLE && config_data[3:0] != 4'hF)
+      match_disable <= config_data[3:0];
+  end
+
   for (genvar k = 0; k < 32; k++) begin : g_threshold
     logic gated_clk;
     logic [31:0] value;
--- rtl/hrc_issue.sv
+++ rtl/hrc_issue.sv
@@ -1,7 +1,8 @@
 // Issue queue and issue stage.
 // Mapped clips wait in order in an eight-entry queue behind a head register. The head is checked
 // every cycle against the writer's swath and line counts: it is dropped, returned LATE or
-// OUT_OF_RANGE, held, or issued to the lowest free slot whose partition has a merge credit.
+// OUT_OF_RANGE, held, or issued to the lowest free slot whose partition has a merge credit and is
+// in service.
 // Row offsets are added when a clip enters the head, so the check itself is plain compares.
 module hrc_issue (
   input  logic        clk,
@@ -21,6 +22,7 @@
   input  logic        flush_mark,
   input  logic        flush_hold,
   input  logic        discard_all,
+  input  logic [3:0]  match_disable,
   input  logic        template_hold,
   output logic        queue_busy,
 
@@ -245,7 +247,7 @@
   end
 
   // Slot choice
-  assign free = ~slot_busy & credit;
+  assign free = ~slot_busy & credit & ~match_disable;
   assign lowest_free = free & ~(free - 4'd1);
 
   assign issue_go = head_valid & ready & ~template_hold & (free != 4'd0);
--- rtl/hrc_pkg.sv
+++ rtl/hrc_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [7:0] CFG_COL_OFFSET = 8'h04;
   localparam logic [7:0] CFG_ROW_OFFSET = 8'h05;
   localparam logic [7:0] CFG_SWATH_LINES = 8'h06;
+  localparam logic [7:0] CFG_MATCH_DISABLE = 8'h07;
   localparam logic [7:0] CFG_THRESHOLD_BASE = 8'h20;
 
   // Widths
--- rtl/hrc_top.sv
+++ rtl/hrc_top.sv
@@ -55,6 +55,7 @@
   logic [31:0] col_offset;
   logic [31:0] row_offset;
   logic [15:0] swath_lines;
+  logic [3:0]  match_disable;
   logic [4:0]  thr_class;
   logic [15:0] thr_nominal;
   logic [15:0] thr_failure;
@@ -186,6 +187,7 @@
     .col_offset(col_offset),
     .row_offset(row_offset),
     .swath_lines(swath_lines),
+    .match_disable(match_disable),
     .thr_class(thr_class),
     .thr_nominal(thr_nominal),
     .thr_failure(thr_failure)
@@ -246,6 +248,7 @@
     .flush_mark(flush_mark),
     .flush_hold(flush_hold),
     .discard_all(discard_all),
+    .match_disable(match_disable),
     .tmpl_valid(tmpl_valid),
     .tmpl_ready(tmpl_ready),
     .tmpl_addr(tmpl_addr),
