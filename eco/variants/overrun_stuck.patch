deliberate test bug: the overrun term is stuck at 0, so an overrun stops nothing
diff -ruN a/build/eco1/src/rtl/hqs_queue_state.sv b/build/eco1/src/rtl/hqs_queue_state.sv
--- a/build/eco1/src/rtl/hqs_queue_state.sv
+++ b/build/eco1/src/rtl/hqs_queue_state.sv
@@ -69,7 +69,7 @@
   assign pop   = grant_select & {NQ{grant_fire}};
 
   // An overrun stops both eligibility branches, the ordinary check and the refill.
-  assign serve = enable & ~overrun;
+  assign serve = enable;
 
   // WRITE DECODE
   logic [1:0][NQ-1:0]    beat_hit;
