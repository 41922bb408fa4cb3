deliberate test bug: STATUS [1] follows the synchronized busy flag alone, one edge ahead of the result copy
diff -ruN a/build/eco2/src/rtl/hqs_apb_regs.sv b/build/eco2/src/rtl/hqs_apb_regs.sv
--- a/build/eco2/src/rtl/hqs_apb_regs.sv
+++ b/build/eco2/src/rtl/hqs_apb_regs.sv
@@ -280,7 +280,7 @@
     p_busy <= core_up & (core_busy | (p_busy & ~copy));
   end
 
-  assign status_busy = (core_busy | p_busy) & core_up;
+  assign status_busy = core_busy & core_up;
   assign status_done = p_done & core_up;
   assign status_pass = p_pass & core_up;
 
