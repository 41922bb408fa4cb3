deliberate test bug: the refill branch keeps the raw enable, so an overrun stops only the ordinary check
diff -ruN a/build/eco1/src/rtl/hqs_queue_state.sv b/build/eco1/src/rtl/hqs_queue_state.sv
--- a/build/eco1/src/rtl/hqs_queue_state.sv
+++ b/build/eco1/src/rtl/hqs_queue_state.sv
@@ -98,7 +98,7 @@
     for (int q = 0; q < NQ; q++) begin
       granted_index      |= grant_onehot[q] ? read_index[q] : 8'b0;
       pop_count          |= grant_onehot[q] ? count[q] : '0;
-      granted_enable     |= grant_onehot[q] & serve[q];
+      granted_enable     |= grant_onehot[q] & enable[q];
       granted_head_valid |= grant_onehot[q] & head_valid[q];
     end
   end
