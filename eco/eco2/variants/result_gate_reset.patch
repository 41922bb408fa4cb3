deliberate test bug: the core's reset opens the BIST result gate and clears the results
diff -ruN a/build/eco2/src/rtl/hqs_mbist.sv b/build/eco2/src/rtl/hqs_mbist.sv
--- a/build/eco2/src/rtl/hqs_mbist.sv
+++ b/build/eco2/src/rtl/hqs_mbist.sv
@@ -179,7 +179,7 @@
     .clk         (clk),
     .enable      (end_q),
     .test_enable (scan_en),
-    .reset       (1'b0),
+    .reset       (rst),
     .gclk        (result_gclk)
   );
 
