deliberate test bug: any QSTATUS write clears the overrun, without the index compare
diff -ruN a/build/eco1/src/rtl/hqs_queue_state.sv b/build/eco1/src/rtl/hqs_queue_state.sv
--- a/build/eco1/src/rtl/hqs_queue_state.sv
+++ b/build/eco1/src/rtl/hqs_queue_state.sv
@@ -288,7 +288,7 @@
   logic [26:0] status_word;
   logic        clear_current;
 
-  assign clear_current = qs_clear_overrun & (qs_clear_index == status_word[7:0]);
+  assign clear_current = qs_clear_overrun;
 
   // PER QUEUE
   for (genvar q = 0; q < NQ; q++) begin : g_queue
