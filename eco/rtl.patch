diff -ruN a/rtl/hqs.sv b/rtl/hqs.sv
--- a/rtl/hqs.sv
+++ b/rtl/hqs.sv
@@ -321,6 +321,7 @@
     .quota_delta      (quota_delta),
     .qs_queue         (qs_queue),
     .qs_clear_overrun (qs_clear_overrun),
+    .qs_clear_index   (desc_wdata[7:0]),
     .qs_status        (qs_status),
     .qs_credit        (qs_credit),
     .none_valid       (none_valid)
diff -ruN a/rtl/hqs_queue_state.sv b/rtl/hqs_queue_state.sv
--- a/rtl/hqs_queue_state.sv
+++ b/rtl/hqs_queue_state.sv
@@ -43,6 +43,7 @@
 
   input  logic [5:0]                   qs_queue,
   input  logic                         qs_clear_overrun,
+  input  logic [7:0]                   qs_clear_index,   // QSTATUS write data [7:0]
   output logic [31:0]                  qs_status,
   output logic [31:0]                  qs_credit,
   output logic                         none_valid
@@ -60,12 +61,16 @@
   logic [CREDIT_W-1:0] credit [NQ];
   logic [NQ-1:0]       loaded;
   logic [NQ-1:0]       overrun;
+  logic [NQ-1:0]       serve;
   logic [NQ-1:0]       head_valid;
   logic [NQ-1:0]       pop;
 
   assign clear = rst | bist_end;
   assign pop   = grant_select & {NQ{grant_fire}};
 
+  // An overrun stops both eligibility branches, the ordinary check and the refill.
+  assign serve = enable & ~overrun;
+
   // WRITE DECODE
   logic [1:0][NQ-1:0]    beat_hit;
   logic [1:0][SLOTS-1:0] beat_slot;
@@ -93,7 +98,7 @@
     for (int q = 0; q < NQ; q++) begin
       granted_index      |= grant_onehot[q] ? read_index[q] : 8'b0;
       pop_count          |= grant_onehot[q] ? count[q] : '0;
-      granted_enable     |= grant_onehot[q] & enable[q];
+      granted_enable     |= grant_onehot[q] & serve[q];
       granted_head_valid |= grant_onehot[q] & head_valid[q];
     end
   end
@@ -278,6 +283,13 @@
   assign doorbell_overrun = doorbell_ahead > 8'(SLOTS);
   assign doorbell_next    = clear ? 8'b0 : db_index;
 
+  // QSTATUS CLEAR
+  // A clear takes effect only when its data names the doorbell index that the queue holds at that edge.
+  logic [26:0] status_word;
+  logic        clear_current;
+
+  assign clear_current = qs_clear_overrun & (qs_clear_index == status_word[7:0]);
+
   // PER QUEUE
   for (genvar q = 0; q < NQ; q++) begin : g_queue
     logic [SLOTS-1:0]    head_onehot;
@@ -385,7 +397,7 @@
       end else if (refill_here) begin
         eligible[q] <= refill_eligible;
       end else begin
-        eligible[q] <= enable[q] & loaded[q] & head_valid[q] & credit_ok;
+        eligible[q] <= serve[q] & loaded[q] & head_valid[q] & credit_ok;
       end
     end
 
@@ -431,7 +443,7 @@
         overrun[q] <= 1'b0;
       end else if (doorbell_hit & doorbell_overrun) begin
         overrun[q] <= 1'b1;
-      end else if (qs_clear_overrun & (qs_queue == 6'(q))) begin
+      end else if (clear_current & (qs_queue == 6'(q))) begin
         overrun[q] <= 1'b0;
       end
     end
@@ -478,8 +490,6 @@
 
   assign none_valid = ~|slot_valid;
 
-  logic [26:0] status_word;
-
   always_comb begin
     status_word = '0;
     for (int q = 0; q < NQ; q++) begin
@@ -499,4 +509,10 @@
   assign qs_status = {5'b0, status_q};
   assign qs_credit = {{(32-CREDIT_W){credit_q[CREDIT_W-1]}}, credit_q};
 
+  // QSTATUS CLEAR TIMING
+  // The clear's queue and index are held from the cycle before the request, so the constraints give their paths
+  // to the overrun flags two cycles.
+  clear_inputs_stable : assert property (@(posedge clk) disable iff (rst)
+    qs_clear_overrun |-> $stable(qs_queue) && $stable(qs_clear_index));
+
 endmodule
