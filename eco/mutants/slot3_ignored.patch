--- rtl/hrc_issue.sv
+++ rtl/hrc_issue.sv
@@ -247,7 +247,7 @@
   end
 
   // Slot choice
-  assign free = ~slot_busy & credit & ~match_disable;
+  assign free = ~slot_busy & credit & ~{1'b0, match_disable[2:0]};
   assign lowest_free = free & ~(free - 4'd1);
 
   assign issue_go = head_valid & ready & ~template_hold & (free != 4'd0);
