deliberate test bug: the core's reset opens the response gate and clears the read data
diff -ruN a/build/eco2/src/rtl/hqs_apb_regs.sv b/build/eco2/src/rtl/hqs_apb_regs.sv
--- a/build/eco2/src/rtl/hqs_apb_regs.sv
+++ b/build/eco2/src/rtl/hqs_apb_regs.sv
@@ -428,7 +428,7 @@
     .clk         (clk),
     .enable      (finish),
     .test_enable (scan_en),
-    .reset       (1'b0),
+    .reset       (rst),
     .gclk        (response_gclk)
   );
 
