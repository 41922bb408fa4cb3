deliberate test bug: STATUS [3:2] are not masked while the core is seen in reset
diff -ruN a/build/eco2/src/rtl/hqs_apb_regs.sv b/build/eco2/src/rtl/hqs_apb_regs.sv
--- a/build/eco2/src/rtl/hqs_apb_regs.sv
+++ b/build/eco2/src/rtl/hqs_apb_regs.sv
@@ -281,8 +281,8 @@
   end
 
   assign status_busy = (core_busy | p_busy) & core_up;
-  assign status_done = p_done & core_up;
-  assign status_pass = p_pass & core_up;
+  assign status_done = p_done;
+  assign status_pass = p_pass;
 
   // CLK SIDE
 
