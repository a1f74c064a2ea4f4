--- rtl/hrc_decoder.sv
+++ rtl/hrc_decoder.sv
@@ -222,7 +222,7 @@
   // Loaded through a data enable on the free clock, so that it needs no gate of its own. A value
   // with all four bits set would leave no partition to score, so it is ignored.
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n || discard)
       match_disable <= '0;
     else if (config_write && config_address == CFG_MATCH_DISABLE && config_data[3:0] != 4'hF)
       match_disable <= config_data[3:0];
