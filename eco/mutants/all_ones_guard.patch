--- rtl/hrc_decoder.sv
+++ rtl/hrc_decoder.sv
@@ -224,7 +224,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n)
       match_disable <= '0;
-    else if (config_write && config_address == CFG_MATCH_DISABLE && config_data[3:0] != 4'hF)
+    else if (config_write && config_address == CFG_MATCH_DISABLE)
       match_disable <= config_data[3:0];
   end
 
