`timescale 1ns/1ps
module hqs_gates_tb;

  import hqs_fault_pkg::*;

  localparam real CLK_HALF_NS = 0.588;        // 850 MHz
  localparam real PCLK_HALF_NS = 5.0;
  localparam int  MACROS = 20;
  localparam int  BIST_LIMIT = 50000;         // cycles, the specification's
  localparam int  LATENCY_LIMIT = 5;          // grant to dsp_valid, the specification's
  localparam int  PACKETS = 6;

  // APB MAP
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_STATUS      = 12'h004;
  localparam logic [11:0] A_BIST_CTRL   = 12'h010;
  localparam logic [11:0] A_BIST_FAIL   = 12'h014;
  localparam logic [11:0] A_BIST_CYCLES = 12'h018;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.217;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic [7:0]   axi_awid = '0;
  logic [15:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = '0;
  logic [1:0]   axi_awburst = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [255:0] axi_wdata = '0;
  logic [31:0]  axi_wstrb = '0;
  logic         axi_wlast = 1'b0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         dsp_valid;
  logic [511:0] dsp_data;
  logic [5:0]   dsp_queue;
  logic [63:0]  dsp_owner;
  logic [8:0]   dsp_tag;
  logic         cpl_ready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  hqs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .dsp_valid   (dsp_valid),
    .dsp_ready   (1'b1),
    .dsp_data    (dsp_data),
    .dsp_queue   (dsp_queue),
    .dsp_owner   (dsp_owner),
    .dsp_tag     (dsp_tag),
    .cpl_valid   (1'b0),
    .cpl_ready   (cpl_ready),
    .cpl_data    (32'd0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // GRANT REGISTER
  // The arbiter's grant_valid flop, found in the netlist by run.sh. The scan flop gives only QN.
  wire grant_qn;
  wire grant_register = ~grant_qn;

  `include "probe.svh"

  int seed = 7;

  function int random(input int range);
    return int'($unsigned($random(seed)) % range);
  endfunction

  task fail(input string text);
    errors++;
    $display("GATES FAIL at cycle %0d: %0s", cycle, text);
  endtask

  // APB
  // Icarus mishandles variables local to automatic tasks, so the tasks are static and share these.
  logic [31:0] apb_data;
  bit          apb_error;
  int          apb_waited;

  task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    apb_waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && apb_waited < 1000) begin
      apb_waited++;
      @(posedge pclk);
    end
    if (apb_waited >= 1000)
      fail($sformatf("APB access to %h never completed", addr));
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_access(1'b1, addr, wdata);
    if (apb_error !== 1'b0)
      fail($sformatf("APB write of %h to %h ended with PSLVERR", wdata, addr));
  endtask

  task apb_read(input logic [11:0] addr);
    apb_access(1'b0, addr, 32'd0);
    if (apb_error !== 1'b0 || $isunknown(apb_data))
      fail($sformatf("APB read of %h gave %h, PSLVERR %b", addr, apb_data, apb_error));
  endtask

  // BIST
  // The count runs from the start of the BIST_CTRL write to the STATUS read that shows the run done.
  longint bist_start;
  longint bist_measured;
  bit     busy_seen;

  task bist_run(input logic [19:0] expected);
    bist_start = cycle;
    apb_write(A_BIST_CTRL, 32'h1);
    busy_seen = 0;
    apb_read(A_STATUS);
    while (!(busy_seen && apb_data[1] === 1'b0 && apb_data[2] === 1'b1) && cycle - bist_start < 2 * BIST_LIMIT) begin
      busy_seen |= apb_data[1] === 1'b1;
      apb_read(A_STATUS);
    end
    bist_measured = cycle - bist_start;
    if (!busy_seen || apb_data[2] !== 1'b1 || apb_data[1] !== 1'b0)
      fail($sformatf("BIST not done after %0d cycles, STATUS %h", bist_measured, apb_data));
    if (apb_data[3] !== (expected == 0))
      fail($sformatf("STATUS passed bit %b, expected %b", apb_data[3], expected == 0));
    apb_read(A_BIST_FAIL);
    if (apb_data[19:0] !== expected)
      fail($sformatf("BIST_FAIL %h, expected %h", apb_data[19:0], expected));
  endtask

  // The macro behind each BIST_FAIL bit, as a part of its model's instance path
  function string macro_path(input int index);
    if (index < 16)
      return $sformatf("g_bank[%0d].g_slice[%0d]", index / 8, index % 8);
    if (index < 18)
      return $sformatf("u_tracker.g_bank[%0d]", index - 16);
    return $sformatf("g_word[%0d]", index - 18);
  endfunction

  task run_clean_bist();
    bist_run(20'h0);
    apb_read(A_BIST_CYCLES);
    $display("gates: BIST pass without faults in %0d cycles from the start write, BIST_CYCLES %0d", bist_measured,
             apb_data[15:0]);
    if (apb_data[15:0] == 0 || apb_data[15:0] > bist_measured)
      fail($sformatf("BIST_CYCLES %0d against %0d measured", apb_data[15:0], bist_measured));
    $display("FIGURE netlist_bist_cycles %0d", bist_measured);
    if (bist_measured >= BIST_LIMIT)
      fail($sformatf("BIST took %0d cycles, limit %0d", bist_measured, BIST_LIMIT));
  endtask

  // a stuck cell in each macro model in turn, flagged for that macro alone
  // The cells are drawn for all macros first, so that they do not depend on how the runs are shared out.
  int fault_addr [MACROS];
  int fault_bit [MACROS];
  bit fault_value [MACROS];

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      fault_addr[m] = random(m < 18 ? 256 : 64);
      fault_bit[m] = random((m == 16 || m == 17) ? 34 : 64);
      fault_value[m] = 1'(random(2));
    end
  end

  task run_faults(input int first, input int last);
    for (int m = first; m <= last; m++) begin
      stuck_macro = macro_path(m);
      stuck_addr = fault_addr[m];
      stuck_bit = fault_bit[m];
      stuck_value = fault_value[m];
      bist_run(20'(1) << m);
      apb_read(A_BIST_FAIL);
      $display("gates: macro %2d (%0s) word %0d bit %0d stuck at %0d: BIST_FAIL %h in %0d cycles", m, stuck_macro,
               stuck_addr, stuck_bit, stuck_value, apb_data[19:0], bist_measured);
    end
    stuck_macro = "";
  endtask

  // AXI PUSH
  // one packet as a two-beat burst, header half first
  task push(input int q, input int slot, input logic [511:0] packet);
    @(negedge clk);
    axi_awid = 8'(q);
    axi_awaddr = 16'((q << 9) | (slot << 6));
    axi_awlen = 8'd1;
    axi_awsize = 3'd5;
    axi_awburst = 2'd1;
    axi_awvalid = 1'b1;
    axi_wdata = packet[255:0];
    axi_wstrb = '1;
    axi_wlast = 1'b0;
    axi_wvalid = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge clk);
      if (axi_awready === 1'b1)
        axi_awvalid <= 1'b0;
      if (axi_wvalid && axi_wready === 1'b1) begin
        if (axi_wlast) begin
          axi_wvalid <= 1'b0;
        end else begin
          axi_wdata <= packet[511:256];
          axi_wlast <= 1'b1;
        end
      end
      @(negedge clk);
    end
    while (axi_bvalid !== 1'b1)
      @(posedge clk);
    if (axi_bresp !== 2'd0)
      fail($sformatf("push to queue %0d slot %0d answered %0d", q, slot, axi_bresp));
  endtask

  // LATENCY
  // grant_valid rises at the edge that loads the grant register; both are sampled at the following edge.
  longint       grant_edges [$];
  int           grants = 0;
  int           dispatched = 0;
  int           latency;
  int           latency_worst = 0;
  logic         grant_before = 1'b0;
  logic         valid_before = 1'b0;
  logic [511:0] dispatched_data;
  logic [5:0]   dispatched_queue;
  logic [63:0]  dispatched_owner;

  always @(posedge clk) begin
    if (rst_n && presetn) begin
      if (grant_register === 1'b1 && grant_before !== 1'b1) begin
        grants++;
        grant_edges.push_back(cycle);
      end
      if (dsp_valid === 1'b1 && valid_before !== 1'b1) begin
        dispatched++;
        dispatched_data = dsp_data;
        dispatched_queue = dsp_queue;
        dispatched_owner = dsp_owner;
        if (grant_edges.size() == 0) begin
          fail("dsp_valid rose with no grant seen on the grant register");
        end else begin
          latency = int'(cycle - grant_edges.pop_front());
          if (latency > latency_worst)
            latency_worst = latency;
        end
      end
    end
    grant_before = grant_register;
    valid_before = dsp_valid;
  end

  logic [511:0] packet;
  logic [63:0]  owner;
  int           q;
  int           seen;

  // The self-test lowers the limit to see the check fail.
  int latency_limit = LATENCY_LIMIT;

  task run_latency();
    void'($value$plusargs("latency_limit=%d", latency_limit));
    for (int p = 0; p < PACKETS; p++) begin
      q = 7 * p + 3;
      for (int i = 0; i < 16; i++)
        packet[32 * i +: 32] = $random(seed);
      packet[23:0] = 24'(p + 1);
      owner = {$random(seed), $random(seed)};
      apb_write(12'(12'h408 + 16 * q), owner[31:0]);
      apb_write(12'(12'h40C + 16 * q), owner[63:32]);
      apb_write(12'(12'h400 + 16 * q), {1'b1, 3'b000, 4'(p), 24'(100)});
      seen = dispatched;
      push(q, 0, packet);
      repeat (100)
        if (dispatched == seen)
          @(posedge clk);
      @(posedge clk);
      if (dispatched != seen + 1)
        fail($sformatf("%0d packets dispatched for the push to queue %0d", dispatched - seen, q));
      else if (dispatched_data !== packet || dispatched_queue !== 6'(q) || dispatched_owner !== owner)
        fail($sformatf("packet of queue %0d left as queue %0d, data or owner wrong", q, dispatched_queue));
      else
        $display("gates: queue %0d, grant to dsp_valid %0d cycles", q, latency);
      repeat (20) @(posedge clk);
    end
    if (grants != PACKETS || dispatched != PACKETS)
      fail($sformatf("%0d grants and %0d packets seen for %0d pushed", grants, dispatched, PACKETS));
    $display("FIGURE netlist_grant_to_valid_cycles %0d", latency_worst);
    if (latency_worst > latency_limit || latency_worst < 1)
      fail($sformatf("grant to dsp_valid %0d cycles, limit %0d", latency_worst, latency_limit));
  endtask

  // SEQUENCE
  // run.sh shares the work out between two simulations: +clean, +first_macro and +last_macro, +latency.
  int first_macro;
  int last_macro;
  bit everything;

  initial begin
    everything = !$test$plusargs("clean") && !$test$plusargs("first_macro") && !$test$plusargs("latency");
    if (!$value$plusargs("first_macro=%d", first_macro))
      first_macro = everything ? 0 : MACROS;
    if (!$value$plusargs("last_macro=%d", last_macro))
      last_macro = MACROS - 1;

    #100.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    apb_read(A_ID);
    $display("gates: ID %h", apb_data);
    apb_read(A_STATUS);
    if (apb_data[0] !== 1'b1)
      fail($sformatf("core not out of reset, STATUS %h", apb_data));

    if (everything || $test$plusargs("clean"))
      run_clean_bist();
    run_faults(first_macro, last_macro);
    if (everything || $test$plusargs("latency"))
      run_latency();

    if (errors == 0)
      $display("GATES PASS");
    else
      $display("GATES FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000.0;
    $display("GATES FAIL: watchdog");
    $finish;
  end

endmodule
