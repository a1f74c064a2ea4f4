// Fabric reset pin left floating: the reset check must report unknown outputs
+float=fab_rst_n
