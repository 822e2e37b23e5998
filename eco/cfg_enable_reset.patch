diff -ruN a/model/czc_model.py b/model/czc_model.py
--- a/model/czc_model.py
+++ b/model/czc_model.py
@@ -8,7 +8,7 @@
 SECTOR_BITS = 256
 RAW_SECTORS = 4
 
-RESET_ENABLE = 1
+RESET_ENABLE = 0
 RESET_MAX_SECTORS = 3
 
 
diff -ruN a/rtl/czc_ingress.sv b/rtl/czc_ingress.sv
--- a/rtl/czc_ingress.sv
+++ b/rtl/czc_ingress.sv
@@ -59,7 +59,7 @@
 
   always_ff @(posedge clk) begin
     if (spine_reset) begin
-      cfg_enable <= 1'b1;
+      cfg_enable <= 1'b0;
       cfg_max_sectors <= 2'd3;
     end else if (packet) begin
       cfg_enable <= west_data[0];
