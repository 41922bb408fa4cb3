diff -ruN a/rtl/hqs_apb_regs.sv b/rtl/hqs_apb_regs.sv
--- a/rtl/hqs_apb_regs.sv
+++ b/rtl/hqs_apb_regs.sv
@@ -84,6 +84,9 @@
   logic        p_pass;
   logic [19:0] p_fail;
   logic [15:0] p_cycles;
+  logic        status_busy;
+  logic        status_done;
+  logic        status_pass;
 
   always_comb begin
     to_core     = 1'b0;
@@ -103,7 +106,7 @@
               refused     = apb_pwrite;
             end
             6'h01: begin
-              local_rdata = {28'd0, p_pass, p_done, core_busy, core_up};
+              local_rdata = {28'd0, status_pass, status_done, status_busy, core_up};
               refused     = apb_pwrite;
             end
             6'h02: begin
@@ -238,9 +241,12 @@
   end
 
   // BIST RESULTS
-  // Copied while the core's done flag is seen and no run is seen; the core holds them stable then.
+  // Copied while the core's done flag is seen and no run is seen. The core loads them only at the end of a run, at
+  // the edge where busy falls, and holds them through its reset. The copy is cleared while the core is seen in
+  // reset, and kept through the APB reset.
   logic copy;
   logic result_gclk;
+  logic p_busy;                                 // a run seen busy whose results are not yet copied
 
   assign copy = core_up & core_done & ~core_busy;
 
@@ -248,12 +254,12 @@
     .clk         (pclk),
     .enable      (copy | ~core_up),
     .test_enable (scan_en),
-    .reset       (prst),
+    .reset       (1'b0),
     .gclk        (result_gclk)
   );
 
   always_ff @(posedge result_gclk) begin
-    if (prst | ~core_up) begin
+    if (~core_up) begin
       p_done   <= 1'b0;
       p_pass   <= 1'b0;
       p_fail   <= 20'd0;
@@ -266,6 +272,18 @@
     end
   end
 
+  // STATUS
+  // [1] rises with the synchronized busy flag and falls at the edge that copies the run's results, so the first
+  // read that shows it clear shows that run's [2] and [3]. [3:1] read 0 while the core is seen in reset, as [0]
+  // does, since the copy and p_busy are cleared one edge later.
+  always_ff @(posedge pclk) begin
+    p_busy <= core_up & (core_busy | (p_busy & ~copy));
+  end
+
+  assign status_busy = (core_busy | p_busy) & core_up;
+  assign status_done = p_done & core_up;
+  assign status_pass = p_pass & core_up;
+
   // CLK SIDE
 
   logic core_req;
@@ -400,14 +418,17 @@
   end
 
   // RESPONSE DATA
-  // Held from the acknowledge until the next access, so the pclk side samples them without a synchronizer.
+  // Loaded when the core ends an access and held until the next one ends, so the pclk side samples them without a
+  // synchronizer when it sees the acknowledge, also one that the core's reset has cleared since. The clock gate
+  // opens only when an access ends, so the reset changes them only in that cycle, where it also withholds the
+  // access's acknowledge.
   logic response_gclk;
 
   hqs_clock_gate u_response_gate (
     .clk         (clk),
     .enable      (finish),
     .test_enable (scan_en),
-    .reset       (rst),
+    .reset       (1'b0),
     .gclk        (response_gclk)
   );
 
diff -ruN a/rtl/hqs_mbist.sv b/rtl/hqs_mbist.sv
--- a/rtl/hqs_mbist.sv
+++ b/rtl/hqs_mbist.sv
@@ -161,21 +161,25 @@
     if (rst) begin
       bist_active_q <= 1'b0;
       end_q         <= 1'b0;
+      done          <= 1'b0;
     end else begin
       bist_active_q <= launch | (bist_active_q & ~end_q);
       end_q         <= bist_active_q & ~issuing & ~tail;
+      done          <= done | end_q;
     end
   end
 
   // RESULTS
-  // Loaded only when a run ends, so they stay stable through the next run.
+  // Loaded only at the edge that ends a run, where busy falls, so they stay stable through the next run. The clock
+  // gate opens only at that edge, so the core's reset clears them only when it cuts a run in its last cycle, and
+  // otherwise they stay stable through the reset while the pclk side may still copy them.
   logic result_gclk;
 
   hqs_clock_gate u_result_gate (
     .clk         (clk),
     .enable      (end_q),
     .test_enable (scan_en),
-    .reset       (rst),
+    .reset       (1'b0),
     .gclk        (result_gclk)
   );
 
@@ -184,12 +188,10 @@
       fail   <= '0;
       cycles <= 16'd0;
       pass   <= 1'b0;
-      done   <= 1'b0;
     end else begin
       fail   <= collar_fail;
       cycles <= count;
       pass   <= ~|collar_fail;
-      done   <= 1'b1;
     end
   end
 
