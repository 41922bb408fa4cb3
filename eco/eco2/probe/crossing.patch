--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -812,6 +812,7 @@
       fail($sformatf("STATUS passed bit %b, expected %b", status[3], expected_fail == 0));
     apb_check(A_BIST_FAIL, 32'(expected_fail), 32'h000F_FFFF);
     apb_read(A_BIST_CYCLES, value);
+    $display("PROBE bist_cycles_register %0d measured %0d", value[15:0], bist_measured);
     if (value[15:0] == 0 || longint'(value[15:0]) > bist_measured || bist_measured - longint'(value[15:0]) > 400)
       fail($sformatf("BIST_CYCLES reads %0d; the bench measured %0d from the start write to done", value[15:0],
                      bist_measured));
@@ -1736,6 +1737,21 @@
       apb_check(a_qstatus(q), {8'h00, 8'h00, 8'(next_slot[q]), 8'h00}, 32'h04FF_FF00);
 
     clear_race();
+    // Probe: a BIST_CTRL read with the core up and in reset, and a core register read in reset beside it
+    begin : probe_bist_ctrl
+      logic [31:0] d;
+      bit          e;
+      bit          a;
+      apb_access(0, 12'h010, 0, d, e, a);
+      $display("PROBE bist_ctrl_read core_up data %h err %0d aborted %0d", d, e, a);
+      rst_n = 0;
+      #200;
+      apb_access(0, 12'h010, 0, d, e, a);
+      $display("PROBE bist_ctrl_read core_in_reset data %h err %0d aborted %0d", d, e, a);
+      apb_access(0, 12'h008, 0, d, e, a);
+      $display("PROBE cpl_err_read core_in_reset data %h err %0d aborted %0d", d, e, a);
+      rst_n = 1;
+    end
   endtask
 
   // An overrunning doorbell is swept over the core cycles of a QSTATUS write that names the index standing
@@ -2638,4 +2654,32 @@
     $finish;
   end
 
+  // Probe: the wait states of every APB transfer, sampled at the falling pclk edge, whether a reset pin was low
+  // during it, and the core cycles since each reset pin last rose
+  int     probe_wait = 0;
+  bit     probe_reset = 0;
+  longint probe_rst_rise = 0;
+  longint probe_preset_rise = 0;
+  always @(posedge rst_n) probe_rst_rise = cycle;
+  always @(posedge presetn) probe_preset_rise = cycle;
+  always @(negedge pclk) begin
+    if (apb_psel !== 1'b1 || apb_penable !== 1'b1) begin
+      if (apb_psel !== 1'b1) probe_reset = 0;
+      probe_wait = 0;
+    end
+    if (apb_psel === 1'b1) begin
+      if (rst_n !== 1'b1 || presetn !== 1'b1) probe_reset = 1;
+      if (apb_penable === 1'b1) begin
+        if (apb_pready === 1'b1) begin
+          $display("PROBE wait %0d addr %h write %0d err %0d reset %0d cycle %0d since_rst %0d since_preset %0d",
+                   probe_wait, apb_paddr, apb_pwrite, apb_pslverr, probe_reset, cycle, cycle - probe_rst_rise,
+                   cycle - probe_preset_rise);
+          probe_wait = 0;
+          probe_reset = 0;
+        end else begin
+          probe_wait++;
+        end
+      end
+    end
+  end
 endmodule
