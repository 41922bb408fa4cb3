deliberate test bug: a QSTATUS clear wins over an overrunning doorbell at the same edge
diff -ruN a/build/eco1/src/rtl/hqs_queue_state.sv b/build/eco1/src/rtl/hqs_queue_state.sv
--- a/build/eco1/src/rtl/hqs_queue_state.sv
+++ b/build/eco1/src/rtl/hqs_queue_state.sv
@@ -441,10 +441,10 @@
     always_ff @(posedge clk) begin
       if (clear) begin
         overrun[q] <= 1'b0;
-      end else if (doorbell_hit & doorbell_overrun) begin
-        overrun[q] <= 1'b1;
       end else if (clear_current & (qs_queue == 6'(q))) begin
         overrun[q] <= 1'b0;
+      end else if (doorbell_hit & doorbell_overrun) begin
+        overrun[q] <= 1'b1;
       end
     end
 
