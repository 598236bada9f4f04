--- a/rtl/fbc.sv
+++ b/rtl/fbc.sv
@@ -150,6 +150,7 @@
 
   logic         result_valid;
   logic [39:0]  result_orders;
+  logic [9:0]   result_codes;
   logic [10:0]  result_size;
   logic         result_raw;
   logic [1:0]   result_plane;
@@ -183,6 +184,7 @@
     .stats_attr      (stats_attr),
     .result_valid    (result_valid),
     .result_orders   (result_orders),
+    .result_codes    (result_codes),
     .result_size     (result_size),
     .result_raw      (result_raw),
     .result_plane    (result_plane),
@@ -196,6 +198,7 @@
     .scan_en         (scan_en),
     .result_valid    (result_valid),
     .result_orders   (result_orders),
+    .result_codes    (result_codes),
     .result_size     (result_size),
     .result_raw      (result_raw),
     .result_plane    (result_plane),
