diff -ruN a/tb/hqs_axi_master.sv b/tb/hqs_axi_master.sv
--- a/tb/hqs_axi_master.sv
+++ b/tb/hqs_axi_master.sv
@@ -62,6 +62,7 @@
 
   int     result [TICKETS];
   longint last_beat_cycle [TICKETS];
+  longint response_cycle [TICKETS];           // edge of the response handshake
 
   // staged beats of the next burst
   logic [255:0] stage_data [8];
@@ -246,6 +247,7 @@
           if (axi_bresp != 2'd0 && axi_bresp != 2'd2)
             fail($sformatf("AXI bresp %0d is neither OKAY nor SLVERR", axi_bresp));
           result[b_ticket[index] % TICKETS] = int'(axi_bresp);
+          response_cycle[b_ticket[index] % TICKETS] = cycle;
           if (b_pending[index])
             resolve_ticket(b_ticket[index], axi_bresp == 2'd0);
           b_read++;
diff -ruN a/tb/hqs_tb.sv b/tb/hqs_tb.sv
--- a/tb/hqs_tb.sv
+++ b/tb/hqs_tb.sv
@@ -14,6 +14,12 @@
   localparam real RESET_NS = 40.0;            // minimum reset length
   localparam real PCLK_HALF_NS = 5.0;
 
+  // An overrun flag is set at the edge that takes the doorbell's response when bready is high, and the
+  // registered eligible bit falls one edge later, so one grant can still follow the response, at the next
+  // edge. While the port is free, dsp_valid rises three cycles after that grant.
+  localparam int GRANT_TO_VALID = 3;
+  localparam int OVERRUN_WINDOW = 4;          // response edge to the edge at which the last dsp_valid rises
+
   // The macro behind each BIST_FAIL bit, as a part of its model's instance path, with its words and bits.
   function automatic string macro_path(input int bit_index);
     if (bit_index < 16)
@@ -522,6 +528,8 @@
     u_axi.wait_response(ticket, resp);
   endtask
 
+  int rung_ticket;                            // burst of the last doorbell
+
   task automatic doorbell(input int q, input int index, input bit wait_response = 1);
     int ticket;
     int resp;
@@ -529,6 +537,7 @@
     u_axi.beat(256'(index & 255), 32'h0000_00FF, 0);
     u_axi.burst(next_id, doorbell_address(q), 0, 5, 1, OKAY, 0, 0, 0, ticket);
     last_doorbell[q] = index & 255;
+    rung_ticket = ticket;
     if (wait_response)
       u_axi.wait_response(ticket, resp);
   endtask
@@ -564,6 +573,14 @@
   int traffic_turn;
   bit traffic_busy;
 
+  // Doorbells rung by the producer between two pushes, so that their beats never land inside a push. Each
+  // index is the given distance ahead of the producer's write index.
+  int ring_queue [8];
+  int ring_distance [8];
+  int ring_ticket [8];
+  int ring_asked;
+  int ring_done;
+
   initial begin
     traffic_on = 0;
     traffic_queues = 0;
@@ -576,9 +593,19 @@
     traffic_backlog = 4;
     traffic_turn = 0;
     traffic_busy = 0;
+    ring_asked = 0;
+    ring_done = 0;
     forever begin
       @(posedge clk);
-      if (traffic_on && rst_n && u_axi.aw_write - u_axi.aw_read < traffic_backlog) begin
+      if (traffic_on && rst_n && ring_done < ring_asked) begin
+        int r;
+        r = ring_done % 8;
+        traffic_busy = 1;
+        doorbell(ring_queue[r], next_slot[ring_queue[r]] + ring_distance[r], 0);
+        ring_ticket[r] = rung_ticket;
+        ring_done++;
+        traffic_busy = 0;
+      end else if (traffic_on && rst_n && u_axi.aw_write - u_axi.aw_read < traffic_backlog) begin
         int q;
         int ticket;
         int mode;
@@ -661,7 +688,7 @@
   task automatic check_queue(input int q);
     logic [31:0] credit = 32'(history_current(QUOTA, q)) - 32'(inflight_sum[q]);
     apb_check(a_qcredit(q), credit);
-    apb_check(a_qstatus(q), {8'h00, 8'h00, 8'(next_slot[q]), 8'(last_doorbell[q])}, 32'h02FF_FFFF);
+    apb_check(a_qstatus(q), {8'h00, 8'h00, 8'(next_slot[q]), 8'(last_doorbell[q])}, 32'h06FF_FFFF);
   endtask
 
   task automatic check_traffic_queues();
@@ -827,6 +854,7 @@
   localparam int OP_SYNC = 8'h0A;
   localparam int OP_END = 8'hFF;
 
+  string        case_folder;                  // +cases, with its closing slash
   logic [127:0] case_ops [4096];
   logic [287:0] case_beats [4096];
   logic [591:0] case_dispatches [CASE_DISPATCHES];
@@ -844,7 +872,7 @@
   endtask
 
   task automatic case_body(input string name);
-    string folder = "tests/cases/";
+    string folder = case_folder;
     int pc = 0;
     for (int i = 0; i < CASE_DISPATCHES; i++)
       case_dispatches[i] = 0;
@@ -1156,6 +1184,8 @@
     int ticket;
     int base;
     logic [63:0] owner = 64'h0123_4567_89AB_CDEF;
+    run_case("overrun");
+    u_dsp.set_ready(100, 0);
     for (int i = 0; i < 16; i++)
       seen[i] = 0;
     configure(3, 24'h10_0000, 5, 1, owner);
@@ -1206,6 +1236,158 @@
     check_queue(3);
     check_queue(5);
     check_queue(6);
+
+    overrun_windows();
+  endtask
+
+  // OVERRUN
+  int     window_rounds [2];                  // rounds without and with a grant after the response
+  longint window_worst;
+
+  // asks the producer to ring the doorbell of q ahead of its write index, and waits until the bell is queued
+  task automatic ring_request(input int q, input int ahead, output int ticket);
+    int r = ring_asked % 8;
+    ring_queue[r] = q;
+    ring_distance[r] = ahead;
+    ring_asked++;
+    while (ring_done < ring_asked)
+      @(posedge clk);
+    ticket = ring_ticket[r];
+  endtask
+
+  // Packets of q whose dsp_valid rose after the response edge: none may rise later than the window, and one
+  // at most may have been granted after the response.
+  function automatic int granted_after(input int q, input int first, input longint response);
+    int late = 0;
+    for (int i = first; i < dispatched_total; i++) begin
+      longint distance = log_appear[i % LOG_SIZE] - 1 - response;
+      if (log_queue[i % LOG_SIZE] == q && distance > 0) begin
+        if (distance > window_worst)
+          window_worst = distance;
+        if (distance > OVERRUN_WINDOW)
+          fail($sformatf("queue %0d raised dsp_valid %0d cycles after its overrunning doorbell's response", q,
+                         distance));
+        if (distance > GRANT_TO_VALID)
+          late++;
+      end
+    end
+    if (late > 1)
+      fail($sformatf("queue %0d was granted %0d times after its overrunning doorbell's response", q, late));
+    return late;
+  endfunction
+
+  // Queue q is pushed at full rate with a full ring, alone at its level or alternating with a partner. Its
+  // doorbell runs ten packets ahead and is rung 0 to 3 cycles after one of its packets leaves, which puts the
+  // flag on a grant in some rounds and on a refill in others. The queue must stop, the partner must go on, and
+  // neither an enable write nor a clear with a stale index may restart it.
+  task automatic overrun_round(input int q, input int partner, input int delay);
+    int ticket;
+    int resp;
+    int first;
+    int late;
+    int partner_count = 0;
+    longint response;
+    logic [7:0] index;
+    start_traffic(PAIR);
+    clocks(100);
+    do
+      @(posedge clk);
+    while (!(dsp_valid && dsp_ready && dsp_queue == 6'(q)));
+    clocks(delay % 4);
+    first = dispatched_total;
+    ring_request(q, 10, ticket);
+    index = 8'(last_doorbell[q]);
+    u_axi.wait_response(ticket, resp);
+    response = u_axi.response_cycle[ticket % TICKETS];
+    clocks(200);
+    late = granted_after(q, first, response);
+    if (late <= 1)
+      window_rounds[late]++;
+    if (partner >= 0) begin
+      for (int i = first; i < dispatched_total; i++)
+        if (log_queue[i % LOG_SIZE] == partner && log_appear[i % LOG_SIZE] > response + OVERRUN_WINDOW + 1)
+          partner_count++;
+      if (partner_count < 40)
+        fail($sformatf("queue %0d left %0d packets in 200 cycles while queue %0d was stopped", partner,
+                       partner_count, q));
+    end
+    apb_check(a_qstatus(q), {5'b0, 3'b101, 8'hFF, 8'h00, index}, 32'h07FF_00FF);
+    if (delay % 4 == 0) begin
+      set_enable(q, 0);
+      set_enable(q, 1);
+    end
+    apb_write(a_qstatus(q), 32'(index - 8'd1));
+    apb_check(a_qstatus(q), 32'h0400_0000, 32'h0600_0000);
+    void'(granted_after(q, first, response));
+    apb_write(a_qstatus(q), 32'(index));
+    drain();
+    check_queue(q);
+    if (partner >= 0)
+      check_queue(partner);
+  endtask
+
+  task automatic overrun_windows();
+    u_dsp.set_ready(100, 0);
+    u_dsp.delay_min = 1;
+    u_dsp.delay_max = 16;
+    traffic_count_max = 15;
+    traffic_limit = SLOTS;
+    window_worst = 0;
+    for (int pair = 0; pair < 2; pair++) begin
+      window_rounds[0] = 0;
+      window_rounds[1] = 0;
+      traffic_queues = 0;
+      add_traffic_queue(14 + pair, 24'h40_0000, 13 - 2 * pair);
+      if (pair == 1)
+        add_traffic_queue(17, 24'h40_0000, 11);
+      for (int delay = 0; delay < 8; delay++)
+        overrun_round(14 + pair, pair == 1 ? 17 : -1, delay);
+      $display("overrun: %s, %0d rounds without a grant after the response and %0d with one",
+               pair == 1 ? "two queues in one level" : "one queue alone", window_rounds[0], window_rounds[1]);
+      if (window_rounds[0] == 0 || window_rounds[1] == 0)
+        fail("the doorbells met the queue in one phase only, so the window check says little");
+    end
+    $display("FIGURE overrun_window_cycles %0d", window_worst);
+    every_queue_overrun();
+  endtask
+
+  // Every eligible queue overrun while all four are pushed at full rate: the block stops granting, and serves
+  // them again after the clears.
+  task automatic every_queue_overrun();
+    int ticket [4];
+    int resp;
+    int first;
+    int resting;
+    longint response [4];
+    traffic_queues = 0;
+    add_traffic_queue(4, 24'h40_0000, 6);
+    add_traffic_queue(9, 24'h40_0000, 6);
+    add_traffic_queue(22, 24'h40_0000, 2);
+    add_traffic_queue(37, 24'h40_0000, 2);
+    start_traffic(PAIR);
+    clocks(150);
+    first = dispatched_total;
+    for (int i = 0; i < 4; i++)
+      ring_request(traffic_queue[i], 10, ticket[i]);
+    for (int i = 0; i < 4; i++) begin
+      u_axi.wait_response(ticket[i], resp);
+      response[i] = u_axi.response_cycle[ticket[i] % TICKETS];
+    end
+    clocks(40);
+    for (int i = 0; i < 4; i++)
+      void'(granted_after(traffic_queue[i], first, response[i]));
+    resting = dispatched_total;
+    clocks(200);
+    if (dispatched_total != resting)
+      fail($sformatf("%0d packets left with every eligible queue overrun", dispatched_total - resting));
+    for (int i = 0; i < 4; i++) begin
+      int q = traffic_queue[i];
+      apb_check(a_qstatus(q), {5'b0, 3'b101, 8'hFF, 8'h00, 8'(last_doorbell[q])}, 32'h07FF_00FF);
+    end
+    for (int i = 0; i < 4; i++)
+      apb_write(a_qstatus(traffic_queue[i]), 32'(last_doorbell[traffic_queue[i]]));
+    drain();
+    check_traffic_queues();
   endtask
 
   // fills the output stage with three packets of the plug queue while dsp_ready is low
@@ -1503,15 +1685,25 @@
     apb_write(A_CPL_ERR, 32'h0);
     apb_check(A_CPL_ERR, 0);
 
-    // doorbell decode: every queue's write index lands in its own QSTATUS
+    // doorbell decode: every queue's write index lands in its own QSTATUS. An index more than 8 ahead of the
+    // read index sets the overrun flag, which the second pass does on every queue.
     for (int pass = 0; pass < 2; pass++) begin
       for (int q = 0; q < num_queues; q++) begin
+        bit flagged;
         axi_single(doorbell_address(q), 256'(q + 1 + 100 * pass), '1, OKAY);
-        apb_check(a_qstatus(q), 32'(q + 1 + 100 * pass), 32'h0000_00FF);
+        last_doorbell[q] = q + 1 + 100 * pass;
+        flagged = pass == 1 || 8'(q + 1 - next_slot[q]) > 8'd8;
+        apb_check(a_qstatus(q), {5'b0, flagged, 18'b0, 8'(last_doorbell[q])}, 32'h0400_00FF);
       end
     end
+
+    // a clear takes effect only with the doorbell index in its data
     for (int q = 0; q < num_queues; q++) begin
-      apb_write(a_qstatus(q), 0);
+      if (q % 6 == 0) begin
+        apb_write(a_qstatus(q), 32'(q + 100));
+        apb_check(a_qstatus(q), 32'h0400_0000, 32'h0400_0000);
+      end
+      apb_write(a_qstatus(q), {16'($urandom()), 8'h00, 8'(q + 101)});
     end
 
     // quota rewrites on an idle, disabled queue: the credit always equals the last quota
@@ -1536,7 +1728,53 @@
       end
     drain();
     for (int q = 0; q < num_queues; q++)
-      apb_check(a_qstatus(q), {8'h00, 8'h00, 8'(next_slot[q]), 8'h00}, 32'h00FF_FF00);
+      apb_check(a_qstatus(q), {8'h00, 8'h00, 8'(next_slot[q]), 8'h00}, 32'h04FF_FF00);
+
+    clear_race();
+  endtask
+
+  // An overrunning doorbell is swept over the core cycles of a QSTATUS write that names the index standing
+  // at its start. Whatever the order, the flag stays set: a doorbell before the clear's edge changes the index,
+  // one at that edge wins, and one after it sets the flag again. A doorbell queued 7 to 11 cycles after psel
+  // reaches the queue state within an edge or two of the clear, and whether it meets the clear's edge depends
+  // on the pclk phase, so those offsets are taken again with other phases.
+  task automatic clear_race();
+    int q = num_queues - 4;
+    int length;
+    logic [7:0] base = 8'(next_slot[q]);
+    u_dsp.set_ready(100, 0);
+
+    // one clear alone gives the length of the sweep
+    doorbell(q, int'(base) + 12);
+    apb_write(a_qstatus(q), 32'(base) + 32'd12);
+    length = int'(u_apb.end_cycle - u_apb.start_cycle) + 8;
+    for (int round = 0; round <= length + 40; round++) begin
+      int offset = round <= length ? round : 7 + round % 5;
+      logic [7:0] first = base + 8'(16 + 3 * (round % 60));
+      logic [7:0] second = first + 8'd1;
+      doorbell(q, int'(first));
+      shift_pclk();
+      side_done = 0;
+      fork
+        begin
+          while (apb_psel !== 1'b1)
+            @(posedge clk);
+          clocks(offset);
+          doorbell(q, int'(second));
+          side_done = 1;
+        end
+      join_none
+      apb_write(a_qstatus(q), 32'(first));
+      wait (side_done === 1'b1);
+      apb_check(a_qstatus(q), {5'b0, 1'b1, 18'b0, second}, 32'h0400_00FF);
+      apb_write(a_qstatus(q), 32'(second));
+    end
+
+    // the queue is served again after the last clear
+    for (int i = 0; i < 2; i++)
+      push_wait(q, make_packet(i));
+    drain();
+    check_queue(q);
   endtask
 
   // ARBITER
@@ -1741,6 +1979,8 @@
     int ticket;
     int resp;
     int base;
+    int late;
+    longint stopped;
 
     // core reset alone in mid-traffic, then an access on every port in its first cycle
     $display("resets: core reset in mid-traffic from cycle %0d", cycle);
@@ -1808,10 +2048,14 @@
     check_traffic_queues();
     check_cpl_err();
 
-    // APB reset alone in mid-traffic: the core keeps dispatching
+    // APB reset alone in mid-traffic: the core keeps dispatching, and queue 1 stays stopped by its overrun
+    // until the first access after the reset clears it
     $display("resets: APB reset in mid-traffic from cycle %0d", cycle);
     start_traffic(MIXED);
     clocks(random_range(200, 600));
+    ring_request(1, 10, ticket);
+    u_axi.wait_response(ticket, resp);
+    stopped = u_axi.response_cycle[ticket % TICKETS] + OVERRUN_WINDOW + 1;
     base = dispatched_total;
     shift_pclk();
     sub_cycle_delay();
@@ -1826,6 +2070,14 @@
     wait (side_done === 1'b1);
     if (dispatched_total == base)
       fail("no packet left while presetn was held");
+    apb_write(a_qstatus(1), 32'(last_doorbell[1]));
+    late = 0;
+    for (int i = base; i < dispatched_total; i++)
+      if (log_queue[i % LOG_SIZE] == 1 && log_appear[i % LOG_SIZE] > stopped &&
+          log_appear[i % LOG_SIZE] <= u_apb.start_cycle)
+        late++;
+    if (late > 0)
+      fail($sformatf("queue 1 left %0d packets with its overrun set", late));
     apb_check(A_ID, 32'h4851_0001, 32'hFFFF_00FF);
     for (int i = 0; i < traffic_queues; i++) begin
       int q = traffic_queue[i];
@@ -1886,18 +2138,22 @@
     $display("resets: resets across a crossing write from cycle %0d", cycle);
     sweep_crossing();
 
-    // a packet waiting at the port through a core reset must not leave afterwards
+    // a packet waiting at the port through a core reset must not leave afterwards; the reset clears an
+    // overrun, and an overrunning doorbell in its first cycle sets one
     $display("resets: core reset with a packet at the port from cycle %0d", cycle);
     traffic_queues = 0;
     add_traffic_queue(12, 24'h1000, 5);
     u_dsp.set_ready(0, 0);
     for (int i = 0; i < 5; i++)
       push_wait(12, make_packet(i));
+    doorbell(13, 40);
+    apb_check(a_qstatus(13), 32'h0400_0028, 32'h0400_00FF);
     clocks(30);
     if (dsp_valid !== 1'b1)
       fail("no packet waiting at the port before the core reset");
     sub_cycle_delay();
     core_reset();
+    doorbell(12, 9, 0);
     base = dispatched_total;
     for (int i = 0; i < 60; i++) begin
       @(posedge clk);
@@ -1911,9 +2167,15 @@
 
     // a completion sent twice after a reset is counted once
     wait_core_ready();
+    apb_check(a_qstatus(13), 0, 32'h06FF_FFFF);
+    apb_check(a_qstatus(12), 32'h0400_0009, 32'h06FF_FFFF);
     configure(12, 24'h1000, 5, 1, 64'h1212);
     u_dsp.auto_complete = 0;
     push_wait(12, make_packet(9));
+    clocks(40);
+    if (dispatched_total != base)
+      fail("queue 12 granted with its overrun set in the first cycle after the core reset");
+    apb_write(a_qstatus(12), 9);
     wait_dispatches(base + 1);
     u_dsp.complete(log_tag[base % LOG_SIZE]);
     u_dsp.complete(log_tag[base % LOG_SIZE]);
@@ -2142,6 +2404,10 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases/";
+    if (case_folder.substr(case_folder.len() - 1, case_folder.len() - 1) != "/")
+      case_folder = {case_folder, "/"};
     void'($urandom(seed));
     first_reset();
     $display("run %s, seed %0d, clk period %0.3f ns, %0d queues", test, seed, period_ns, num_queues);
