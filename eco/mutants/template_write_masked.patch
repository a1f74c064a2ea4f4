--- rtl/hrc_top.sv
+++ rtl/hrc_top.sv
@@ -283,7 +283,7 @@
     .win_ahead_row(win_ahead_row[0]),
     .win_row_valid(win_row_valid[0]),
     .win_row_data(win_row_data[0]),
-    .win_tmpl_write(win_tmpl_write[0]),
+    .win_tmpl_write(win_tmpl_write[0] & ~match_disable[0]),
     .win_tmpl_addr(win_tmpl_addr[0]),
     .score_valid(score_valid[0]),
     .score_data(score_data[0]),
@@ -303,7 +303,7 @@
     .win_ahead_row(win_ahead_row[1]),
     .win_row_valid(win_row_valid[1]),
     .win_row_data(win_row_data[1]),
-    .win_tmpl_write(win_tmpl_write[1]),
+    .win_tmpl_write(win_tmpl_write[1] & ~match_disable[1]),
     .win_tmpl_addr(win_tmpl_addr[1]),
     .score_valid(score_valid[1]),
     .score_data(score_data[1]),
@@ -323,7 +323,7 @@
     .win_ahead_row(win_ahead_row[2]),
     .win_row_valid(win_row_valid[2]),
     .win_row_data(win_row_data[2]),
-    .win_tmpl_write(win_tmpl_write[2]),
+    .win_tmpl_write(win_tmpl_write[2] & ~match_disable[2]),
     .win_tmpl_addr(win_tmpl_addr[2]),
     .score_valid(score_valid[2]),
     .score_data(score_data[2]),
@@ -343,7 +343,7 @@
     .win_ahead_row(win_ahead_row[3]),
     .win_row_valid(win_row_valid[3]),
     .win_row_data(win_row_data[3]),
-    .win_tmpl_write(win_tmpl_write[3]),
+    .win_tmpl_write(win_tmpl_write[3] & ~match_disable[3]),
     .win_tmpl_addr(win_tmpl_addr[3]),
     .score_valid(score_valid[3]),
     .score_data(score_data[3]),
