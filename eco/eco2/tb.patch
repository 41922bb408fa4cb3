diff -ruN a/tb/hqs_tb.sv b/tb/hqs_tb.sv
--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -759,6 +759,17 @@
   // BIST
   longint bist_measured;
 
+  // the end of a pass clears every queue and leaves the owner words reading zero
+  function automatic void forget_after_bist();
+    clear_descriptors();
+    clear_rings();
+    for (int q = 0; q < QUEUES; q++) begin
+      owner_lo_known[q] = 1;
+      owner_hi_known[q] = 1;
+      owner_shadow[q] = 0;
+    end
+  endfunction
+
   task automatic bist_body(input bit expect_error, input bit probe, input logic [19:0] expected_fail);
     logic [31:0] status;
     logic [31:0] value;
@@ -796,13 +807,7 @@
       end
     end while (!(seen_busy && !status[1] && status[2]));
     bist_measured = cycle - start;
-    clear_descriptors();
-    clear_rings();
-    for (int q = 0; q < QUEUES; q++) begin
-      owner_lo_known[q] = 1;
-      owner_hi_known[q] = 1;
-      owner_shadow[q] = 0;
-    end
+    forget_after_bist();
     if (status[3] !== (expected_fail == 0))
       fail($sformatf("STATUS passed bit %b, expected %b", status[3], expected_fail == 0));
     apb_check(A_BIST_FAIL, 32'(expected_fail), 32'h000F_FFFF);
@@ -2286,6 +2291,199 @@
       end
   endtask
 
+  // STATUS
+  localparam logic [31:0] OWNER_WORD = 32'h7265_864C;
+  localparam int STUCK_INDEX = 14;            // BIST_FAIL bit of the macro given a stuck bit
+
+  // Puts the next pclk rising edge the given fraction of a core period after a core rising edge, so that every
+  // run started from there meets the crossings in the same phase.
+  task automatic align_pclk(input real fraction);
+    real late;
+    @(posedge pclk);
+    late = $realtime + 2.0 * PCLK_HALF_NS - period_ns * (0.5 + fraction);
+    pclk_stretch_ns = period_ns - (late - period_ns * $floor(late / period_ns));
+    pclocks(2);
+  endtask
+
+  // One BIST pass, good or with a stuck bit in one macro. The first STATUS read with [1] clear must give this
+  // run's [3:2], and BIST_FAIL read right after it this run's bits. The polls are three pclk cycles apart and
+  // start 5,000 cycles after the start plus skip pclk cycles, so three passes with skip 0 to 2 read STATUS at
+  // every pclk edge near the end of the pass.
+  task automatic status_run(input int skip, input bit stuck);
+    logic [31:0] status;
+    logic [31:0] cycles;
+    logic [31:0] expected;
+    logic [19:0] expected_fail;
+    string       kind = stuck ? "failing" : "good";
+    longint start;
+    bit seen_busy = 0;
+    int polls = 0;
+    expected_fail = stuck ? 20'(1 << STUCK_INDEX) : 20'd0;
+    expected = stuck ? 32'h5 : 32'hD;
+    stuck_macro = stuck ? macro_path(STUCK_INDEX) : "";
+    stuck_addr = 77;
+    stuck_bit = 21;
+    stuck_value = 1'b1;
+    align_pclk(0.5);
+    start = cycle;
+    apb_write(A_BIST_CTRL, 32'h1);
+    apb_check(A_STATUS, 32'h3, 32'h3);
+    while (cycle < start + 5000)
+      @(posedge pclk);
+    pclocks(skip);
+    do begin
+      apb_read(A_STATUS, status);
+      polls++;
+      if (status[1])
+        seen_busy = 1;
+      if (polls > 400) begin
+        fail("status: BIST never finished");
+        return;
+      end
+    end while (status[1]);
+    if (!seen_busy)
+      fail("status: the pass had ended before the first STATUS poll");
+    if (status !== expected)
+      fail($sformatf("status: first STATUS read with [1] clear after a %s pass gives %h, expected %h", kind,
+                     status, expected));
+    apb_check(A_BIST_FAIL, 32'(expected_fail));
+    apb_read(A_BIST_CYCLES, cycles);
+    if (cycles == 0 || longint'(cycles) > cycle - start)
+      fail($sformatf("status: BIST_CYCLES reads %0d after a pass of at most %0d cycles", cycles, cycle - start));
+    stuck_macro = "";
+    forget_after_bist();
+  endtask
+
+  // presetn alone, held 40 to 80 ns while the core runs, and STATUS, BIST_FAIL and BIST_CYCLES each read as the
+  // first access after an APB reset of its own. They still give the last pass's results.
+  task automatic apb_reset_reads(input int sweep, input logic [31:0] status, input logic [19:0] fail_bits);
+    logic [31:0] cycles;
+    apb_read(A_BIST_CYCLES, cycles);
+    for (int i = 0; i < 3; i++) begin
+      logic [11:0] addr = i == 0 ? A_STATUS : (i == 1 ? A_BIST_FAIL : A_BIST_CYCLES);
+      logic [31:0] expected = i == 0 ? status : (i == 1 ? 32'(fail_bits) : cycles);
+      logic [31:0] value;
+      real length = RESET_NS + 2.35 * real'(3 * sweep + i);
+      // presetn rises between pclk edges for every length of the sweep
+      @(posedge pclk);
+      #0.7;
+      side_done = 0;
+      fork
+        begin
+          apb_reset(length);
+          side_done = 1;
+        end
+      join_none
+      wait (presetn === 1'b0);
+      apb_read(addr, value);
+      wait (side_done === 1'b1);
+      if (value !== expected)
+        fail($sformatf("status: APB %h read first after a %0.2f ns APB reset gives %h, expected %h", addr, length,
+                       value, expected));
+    end
+  endtask
+
+  // rst_n falls while STATUS is read back to back after a good pass, one pclk cycle later in each round, and
+  // always half a pclk cycle off an edge. STATUS reads 0xD until the reset is seen, 0x0 while the core is seen
+  // in reset and 0x1 from the release on, in that order.
+  task automatic status_reset(input int round);
+    logic [31:0] status;
+    logic [31:0] previous = 32'hD;
+    int stage = 0;
+    int polls = 0;
+    pclocks(1);
+    side_done = 0;
+    fork
+      begin
+        wait (apb_psel === 1'b1);
+        #(2.0 * PCLK_HALF_NS * real'(3 + round) + PCLK_HALF_NS);
+        core_reset();
+        side_done = 1;
+      end
+    join_none
+    do begin
+      int seen;
+      apb_read(A_STATUS, status);
+      polls++;
+      case (status)
+        32'hD:   seen = 0;
+        32'h0:   seen = 1;
+        32'h1:   seen = 2;
+        default: seen = -1;
+      endcase
+      if (seen < stage)
+        fail($sformatf("status: STATUS read %0d around a core reset gives %h after %h", polls, status, previous));
+      else
+        stage = seen;
+      previous = status;
+      if (polls > 100) begin
+        fail("status: STATUS never read 1 after the core reset");
+        return;
+      end
+    end while (!(side_done && stage == 2));
+    apb_check(A_BIST_FAIL, 0);
+    apb_check(A_BIST_CYCLES, 0);
+  endtask
+
+  // An OWNER_LO read cut by rst_n 8 to 20 cycles after its setup phase began, in two pclk phases. The read ends
+  // with the word, which rst_n does not clear, or with PSLVERR. The sweep must include reads that end without
+  // PSLVERR after the reset is applied, since those take their data across it.
+  task automatic owner_read_reset();
+    int q = num_queues - 3;
+    int across = 0;                           // reads ended without PSLVERR after the reset was applied
+    apb_write(a_owner_lo(q), OWNER_WORD);
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = 8; offset <= 20; offset++) begin
+        logic [31:0] rdata;
+        bit error;
+        bit aborted;
+        longint fall;
+        align_pclk(0.25 + 0.5 * real'(phase));
+        side_done = 0;
+        fork
+          begin
+            while (apb_psel !== 1'b1)
+              @(posedge clk);
+            clocks(offset);
+            #(0.4 * period_ns);
+            fall = cycle;
+            core_reset();
+            side_done = 1;
+          end
+        join_none
+        apb_access(0, a_owner_lo(q), 0, rdata, error, aborted);
+        wait (side_done === 1'b1);
+        if (!error && u_apb.end_cycle > fall + 4)
+          across++;
+        if (verbose)
+          $display("status: OWNER_LO read with rst_n %0d cycles after psel, %0d cycles before its end: %h%s", offset,
+                   u_apb.end_cycle - fall, rdata, error ? " PSLVERR" : "");
+        if (!error && rdata !== OWNER_WORD)
+          fail($sformatf("status: OWNER_LO read cut by rst_n %0d cycles after psel ends without PSLVERR and reads %h",
+                         offset, rdata));
+        wait_core_ready();
+      end
+    if (across == 0)
+      fail("status: no OWNER_LO read of the sweep ended without PSLVERR after rst_n was applied");
+    apb_check(a_owner_lo(q), OWNER_WORD);
+  endtask
+
+  // Each round starts with the first pass after rst_n, then a failing pass after a good one and a good pass after
+  // a failing one.
+  task automatic run_status();
+    for (int round = 0; round < 3; round++) begin
+      $display("status: round %0d from cycle %0d", round, cycle);
+      status_run(round, 0);
+      status_run(round, 1);
+      apb_reset_reads(2 * round, 32'h5, 20'(1 << STUCK_INDEX));
+      status_run(round, 0);
+      apb_reset_reads(2 * round + 1, 32'hD, 20'd0);
+      status_reset(round);
+    end
+    $display("status: OWNER_LO reads cut by rst_n from cycle %0d", cycle);
+    owner_read_reset();
+  endtask
+
   // MAIN
   // Each run is a process of its own, which keeps the generated code of any one process small.
   bit run_finished = 0;
@@ -2320,10 +2518,13 @@
     run_finished = 1;
   end
 
+  // The bist run goes on with the STATUS and reset tests of run_status.
+  bit bist_part_done = 0;
+
   initial begin
     wait (run_number == 4);
     run_bist();
-    run_finished = 1;
+    bist_part_done = 1;
   end
 
   initial begin
@@ -2368,6 +2569,12 @@
     run_finished = 1;
   end
 
+  initial begin
+    wait (bist_part_done);
+    run_status();
+    run_finished = 1;
+  end
+
   initial begin
     rst_n = 1;
     presetn = 1;
