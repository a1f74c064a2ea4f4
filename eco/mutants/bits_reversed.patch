--- rtl/hrc_decoder.sv
+++ rtl/hrc_decoder.sv
@@ -225,7 +225,7 @@
     if (!rst_n)
       match_disable <= '0;
     else if (config_write && config_address == CFG_MATCH_DISABLE && config_data[3:0] != 4'hF)
-      match_disable <= config_data[3:0];
+      match_disable <= {config_data[0], config_data[1], config_data[2], config_data[3]};
   end
 
   for (genvar k = 0; k < 32; k++) begin : g_threshold
