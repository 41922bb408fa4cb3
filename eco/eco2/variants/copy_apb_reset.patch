deliberate test bug: the APB reset clears the copy of the BIST results
diff -ruN a/build/eco2/src/rtl/hqs_apb_regs.sv b/build/eco2/src/rtl/hqs_apb_regs.sv
--- a/build/eco2/src/rtl/hqs_apb_regs.sv
+++ b/build/eco2/src/rtl/hqs_apb_regs.sv
@@ -259,7 +259,7 @@
   );
 
   always_ff @(posedge result_gclk) begin
-    if (~core_up) begin
+    if (prst | ~core_up) begin
       p_done   <= 1'b0;
       p_pass   <= 1'b0;
       p_fail   <= 20'd0;
