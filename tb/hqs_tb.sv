`timescale 1ns/1ps

module hqs_tb;

  import hqs_tb_pkg::*;
  import hqs_fault_pkg::*;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY = -1;
  localparam int PAIR = 0;                    // header and body in one two-beat burst
  localparam int SPLIT = 1;                   // body beat, then header beat, as single-beat bursts
  localparam int MIXED = 2;
  localparam real RESET_NS = 40.0;            // minimum reset length
  localparam real PCLK_HALF_NS = 5.0;

  // The macro behind each BIST_FAIL bit, as a part of its model's instance path, with its words and bits.
  function automatic string macro_path(input int bit_index);
    if (bit_index < 16)
      return $sformatf("g_bank[%0d].g_slice[%0d]", bit_index / 8, bit_index % 8);
    if (bit_index < 18)
      return $sformatf("u_tracker.g_bank[%0d]", bit_index - 16);
    return $sformatf("g_word[%0d]", bit_index - 18);
  endfunction

  function automatic int macro_words(input int bit_index);
    return bit_index < 18 ? 256 : 64;
  endfunction

  function automatic int macro_bits(input int bit_index);
    return (bit_index == 16 || bit_index == 17) ? 34 : 64;
  endfunction

  // CLOCKS AND RESETS
  real   period_ns;
  real   pclk_stretch_ns;
  logic  clk;
  logic  pclk;
  logic  rst_n;
  logic  presetn;
  logic  test_mode;
  string test;
  int    seed;
  bit    verbose;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off a whole number of core periods; a test moves its phase by stretching one low phase
  initial begin
    pclk = 0;
    pclk_stretch_ns = 0.0;
    #3.217;
    forever begin
      #(PCLK_HALF_NS) pclk = 1;
      #(PCLK_HALF_NS) pclk = 0;
      if (pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic [7:0]   axi_awid;
  logic [15:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         dsp_valid;
  logic         dsp_ready;
  logic [511:0] dsp_data;
  logic [5:0]   dsp_queue;
  logic [63:0]  dsp_owner;
  logic [8:0]   dsp_tag;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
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
    .axi_bready  (axi_bready),
    .dsp_valid   (dsp_valid),
    .dsp_ready   (dsp_ready),
    .dsp_data    (dsp_data),
    .dsp_queue   (dsp_queue),
    .dsp_owner   (dsp_owner),
    .dsp_tag     (dsp_tag),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  hqs_axi_master u_axi (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .axi_bready  (axi_bready)
  );

  hqs_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  hqs_dispatcher u_dsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .dsp_valid (dsp_valid),
    .dsp_ready (dsp_ready),
    .dsp_data  (dsp_data),
    .dsp_queue (dsp_queue),
    .dsp_owner (dsp_owner),
    .dsp_tag   (dsp_tag),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  // PORTS IN RESET
  // A reset is applied at the third edge after the pin falls, or the fourth when the fall meets an edge's
  // sampling window, so the ports are judged from the fifth edge inside the reset on.
  int  core_reset_edges;
  int  apb_reset_edges;
  bit  reset_acted;
  int  cpl_ready_probe;                       // cycles left in which cpl_ready must stay low

  bit core_port_reported;
  bit apb_port_reported;
  int port_failures;                          // core resets in which a port stayed active
  int apb_port_failures;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges >= 4) begin
        reset_acted <= 1;
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || cpl_ready !== 1'b0 || dsp_valid !== 1'b0) begin
          if (!core_port_reported) begin
            if (port_failures == 0)
              fail($sformatf("port active at clk edge %0d of a core reset: awready %b wready %b cpl_ready %b dsp_valid %b",
                             core_reset_edges + 1, axi_awready, axi_wready, cpl_ready, dsp_valid));
            port_failures++;
          end
          core_port_reported = 1;
        end
      end
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
      core_port_reported = 0;
      if (reset_acted && $isunknown({axi_awready, axi_wready, axi_bvalid, dsp_valid, cpl_ready}))
        fail("core control output unknown after reset");
      if (reset_acted && axi_bvalid === 1'b1 && $isunknown({axi_bid, axi_bresp}))
        fail("AXI response fields unknown while bvalid is high");
    end
    if (cpl_ready_probe > 0) begin
      cpl_ready_probe <= cpl_ready_probe - 1;
      if (cpl_ready !== 1'b0)
        fail("cpl_ready high while BIST runs");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_reset_edges >= 4 && apb_pready !== 1'b0) begin
        if (!apb_port_reported) begin
          if (apb_port_failures == 0)
            fail($sformatf("apb_pready high at pclk edge %0d of an APB reset", apb_reset_edges + 1));
          apb_port_failures++;
        end
        apb_port_reported = 1;
      end
      apb_reset_edges <= apb_reset_edges + 1;
    end else begin
      apb_reset_edges <= 0;
      apb_port_reported = 0;
    end
  end

  // WATCHDOG
  real watchdog_ns;

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 1.0e6;
    #(watchdog_ns);
    fail($sformatf("watchdog: run '%s' still going after %0.0f ns", test, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // HELPERS
  // A second thread of a run signals its end here; the bench forks with join_none only, because Verilator
  // loses the join of a fork that its output splitting cuts in two.
  bit side_done = 0;

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclocks(input int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic int random_range(input int low, input int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic logic [511:0] make_packet(input int count);
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = $urandom();
    data[23:0] = 24'(count);
    return data;
  endfunction

  task automatic shift_pclk();
    pclk_stretch_ns = real'($urandom_range(1, 9999)) / 1000.0;
    pclocks(2);
  endtask

  // APB ACCESS WITH DESCRIPTOR HISTORY
  int          queue_priority [QUEUES];
  logic [63:0] owner_shadow [QUEUES];
  bit          owner_lo_known [QUEUES];
  bit          owner_hi_known [QUEUES];
  int          pending_field [3];
  int          pending_queue;
  int          pending_offset;
  logic [31:0] pending_data;
  bit          last_error;
  bit          last_aborted;
  logic [31:0] last_data;

  // records a descriptor write as possible from now on, before it is sent
  function automatic void note_write(input logic [11:0] addr, input logic [31:0] wdata);
    int q = -1;
    int offset = int'(addr[3:0]);
    logic [63:0] owner;
    for (int f = 0; f < 3; f++)
      pending_field[f] = -1;
    if (addr >= 12'h400 && addr < 12'h800)
      q = int'(addr - 12'h400) >> 4;
    if (q >= num_queues)
      q = -1;
    pending_queue = q;
    pending_offset = offset;
    pending_data = wdata;
    if (q >= 0 && offset == 0) begin
      pending_field[QUOTA] = history_push(QUOTA, q, 64'(wdata[23:0]), 0, cycle, FOREVER);
      pending_field[ENABLE] = history_push(ENABLE, q, 64'(wdata[31]), 0, cycle, FOREVER);
    end
    if (q >= 0 && (offset == 8 || offset == 12)) begin
      owner = owner_shadow[q];
      if (offset == 8)
        owner[31:0] = wdata;
      else
        owner[63:32] = wdata;
      pending_field[OWNER] = history_push(OWNER, q, owner,
                                          !((owner_lo_known[q] || offset == 8) && (owner_hi_known[q] || offset == 12)),
                                          cycle, FOREVER);
    end
  endfunction

  // settles the descriptor history of the last write; after an abandoned write the bench learns the outcome
  // from a readback and calls this itself
  function automatic void finish_pending(input bit took_effect);
    int q = pending_queue;
    if (q < 0)
      return;
    for (int f = 0; f < 3; f++)
      if (pending_field[f] >= 0)
        history_finish(field_t'(f), q, pending_field[f], took_effect);
    if (took_effect && pending_field[OWNER] >= 0) begin
      owner_shadow[q] = hist_value[OWNER][q][pending_field[OWNER] % HISTORY];
      if (pending_offset == 8)
        owner_lo_known[q] = 1;
      else
        owner_hi_known[q] = 1;
    end
    if (took_effect && pending_field[QUOTA] >= 0)
      queue_priority[q] = int'(pending_data[27:24]);
    pending_queue = -1;
  endfunction

  // APB SERVICE
  // Every APB access of the bench runs in this one process, and the tasks below only post a request to it.
  // A task is inlined at each of its calls in Verilator, so the access and its checks stay out of the callers.
  bit          apb_lock = 0;
  bit          apb_request = 0;
  bit          apb_done = 0;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  int          request_expect_error;        // -1 accepts either answer
  logic [31:0] request_expected;
  logic [31:0] request_mask;                // bits of a read that are checked
  logic [31:0] answer_data;
  bit          answer_error;
  bit          answer_aborted;

  initial begin
    apb_lock = 0;
    apb_request = 0;
    apb_done = 0;
    forever begin
      wait (apb_request === 1'b1);
      if (request_write)
        note_write(request_addr, request_data);
      else
        pending_queue = -1;
      u_apb.access(request_write, request_addr, request_data, answer_data, answer_error, answer_aborted);
      if (verbose)
        $display("%0d-%0d: APB %s %h %h -> %h%s%s", u_apb.start_cycle, u_apb.end_cycle,
                 request_write ? "write" : "read ", request_addr, request_data, answer_data,
                 answer_error ? " PSLVERR" : "", answer_aborted ? " aborted" : "");
      if (!answer_aborted)
        finish_pending(!answer_error);
      if (!answer_aborted && request_expect_error >= 0 && int'(answer_error) != request_expect_error)
        fail($sformatf("APB %s of %h: pslverr %0d, expected %0d", request_write ? "write" : "read", request_addr,
                       answer_error, request_expect_error));
      else if (!request_write && !answer_error && !answer_aborted && ((answer_data ^ request_expected) & request_mask) != 0)
        fail($sformatf("APB %h reads %h, expected %h under mask %h", request_addr, answer_data, request_expected,
                       request_mask));
      apb_done = 1;
      wait (apb_request === 1'b0);
      apb_done = 0;
    end
  end

  task automatic apb_call(input bit write, input logic [11:0] addr, input logic [31:0] data, input int expect_error,
                          input logic [31:0] expected, input logic [31:0] mask);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_expect_error = expect_error;
    request_expected = expected;
    request_mask = mask;
    apb_request = 1;
    wait (apb_done === 1'b1);
    last_data = answer_data;
    last_error = answer_error;
    last_aborted = answer_aborted;
    apb_request = 0;
    wait (apb_done === 1'b0);
    apb_lock = 0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    apb_call(write, addr, wdata, -1, 0, 0);
    rdata = last_data;
    error = last_error;
    aborted = last_aborted;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input int expect_error = 0);
    apb_call(1, addr, data, expect_error, 0, 0);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input int expect_error = 0);
    apb_call(0, addr, 0, expect_error, 0, 0);
    data = last_data;
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1,
                           input int expect_error = 0);
    apb_call(0, addr, 0, expect_error, expected, mask);
  endtask

  task automatic configure(input int q, input int quota, input int level, input bit enable,
                           input logic [63:0] owner);
    apb_write(a_owner_lo(q), owner[31:0]);
    apb_write(a_owner_hi(q), owner[63:32]);
    apb_write(a_desc_ctrl(q), ctrl_word(quota, level, enable));
  endtask

  task automatic set_enable(input int q, input bit enable);
    apb_write(a_desc_ctrl(q), ctrl_word(int'(history_current(QUOTA, q)), queue_priority[q], enable));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(A_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS never showed the core out of reset");
        return;
      end
    end while (last_aborted || status[0] !== 1'b1);
  endtask

  // PUSHES
  int next_slot [QUEUES];                     // producer's write index, packets pushed since the last clear
  int pushed [QUEUES];
  int last_doorbell [QUEUES];
  logic [7:0] next_id;

  // Queues one packet: a two-beat burst, or a body beat and then a header beat. The packet is expected
  // at the dispatch port unless the response is to be SLVERR; with ANY it waits for its response.
  task automatic push(input int q, input int slot, input logic [511:0] data, input int mode,
                      input int expect_resp, input int address_gap, input int data_gap, output int ticket);
    int body_ticket;
    next_id = next_id + 8'd29;
    if (mode == PAIR) begin
      u_axi.beat(data[255:0], '1, 0);
      u_axi.beat(data[511:256], '1, 1);
      u_axi.burst(next_id, slot_address(q, slot, 0), 1, 5, 1, expect_resp, expect_resp == ANY, address_gap,
                  data_gap, ticket);
    end else begin
      u_axi.beat(data[511:256], '1, 0);
      u_axi.burst(next_id, slot_address(q, slot, 1), 0, 5, 1, expect_resp == OKAY ? OKAY : ANY, 0, address_gap,
                  data_gap, body_ticket);
      u_axi.beat(data[255:0], '1, 1);
      u_axi.burst(next_id + 8'd1, slot_address(q, slot, 0), 0, 5, 1, expect_resp, expect_resp == ANY, 0, 0,
                  ticket);
    end
    if (expect_resp != SLVERR)
      expect_packet(q, data, ticket, expect_resp == ANY);
  endtask

  task automatic push_wait(input int q, input logic [511:0] data, input int mode = PAIR);
    int ticket;
    int resp;
    push(q, next_slot[q] % SLOTS, data, mode, OKAY, 0, 0, ticket);
    next_slot[q]++;
    pushed[q]++;
    u_axi.wait_response(ticket, resp);
  endtask

  task automatic axi_single(input logic [15:0] addr, input logic [255:0] data, input logic [31:0] strobe,
                            input int expect_resp, input int size = 5, input int kind = 1);
    int ticket;
    int resp;
    next_id = next_id + 8'd29;
    u_axi.beat(data, strobe, 0);
    u_axi.burst(next_id, addr, 0, size, kind, expect_resp, 0, 0, 0, ticket);
    u_axi.wait_response(ticket, resp);
  endtask

  task automatic doorbell(input int q, input int index, input bit wait_response = 1);
    int ticket;
    int resp;
    next_id = next_id + 8'd29;
    u_axi.beat(256'(index & 255), 32'h0000_00FF, 0);
    u_axi.burst(next_id, doorbell_address(q), 0, 5, 1, OKAY, 0, 0, 0, ticket);
    last_doorbell[q] = index & 255;
    if (wait_response)
      u_axi.wait_response(ticket, resp);
  endtask

  // after a core reset or a BIST pass every ring starts again at slot 0
  function automatic void clear_rings();
    for (int q = 0; q < QUEUES; q++) begin
      pushed[q] = accepted_per_queue[q];
      next_slot[q] = 0;
      last_doorbell[q] = 0;
    end
  endfunction

  function automatic void forget_owners();
    for (int q = 0; q < QUEUES; q++) begin
      owner_lo_known[q] = 0;
      owner_hi_known[q] = 0;
      owner_shadow[q] = 0;
    end
  endfunction

  // TRAFFIC
  bit traffic_on;
  int traffic_queue [16];
  int traffic_queues;
  int traffic_mode;
  int traffic_limit;                          // packets a ring may hold in the producer's view
  int traffic_count_max;
  int traffic_gap_percent;
  int traffic_wfirst_percent;
  int traffic_doorbell_percent;
  int traffic_backlog;
  int traffic_turn;
  bit traffic_busy;

  initial begin
    traffic_on = 0;
    traffic_queues = 0;
    traffic_mode = PAIR;
    traffic_limit = SLOTS;
    traffic_count_max = 255;
    traffic_gap_percent = 0;
    traffic_wfirst_percent = 0;
    traffic_doorbell_percent = 0;
    traffic_backlog = 4;
    traffic_turn = 0;
    traffic_busy = 0;
    forever begin
      @(posedge clk);
      if (traffic_on && rst_n && u_axi.aw_write - u_axi.aw_read < traffic_backlog) begin
        int q;
        int ticket;
        int mode;
        int address_gap;
        int data_gap;
        q = -1;
        for (int i = 0; i < traffic_queues; i++) begin
          int candidate;
          candidate = traffic_queue[(traffic_turn + i) % traffic_queues];
          if (pushed[candidate] - accepted_per_queue[candidate] < traffic_limit) begin
            q = candidate;
            traffic_turn = (traffic_turn + i + 1) % traffic_queues;
            break;
          end
        end
        if (q >= 0) begin
          mode = traffic_mode == MIXED ? random_range(PAIR, SPLIT) : traffic_mode;
          address_gap = 0;
          data_gap = 0;
          traffic_busy = 1;
          if (random_range(0, 99) < traffic_gap_percent) begin
            address_gap = random_range(0, 3);
            data_gap = random_range(0, 3);
          end
          if (random_range(0, 99) < traffic_wfirst_percent)
            address_gap = random_range(1, 4);
          if (random_range(0, 99) < traffic_doorbell_percent)
            doorbell(q, next_slot[q] + 1, 0);
          push(q, next_slot[q] % SLOTS, make_packet(random_range(0, traffic_count_max)), mode, OKAY, address_gap,
               data_gap, ticket);
          next_slot[q]++;
          pushed[q]++;
          traffic_busy = 0;
        end
      end
    end
  end

  task automatic start_traffic(input int mode);
    traffic_mode = mode;
    traffic_turn = 0;
    traffic_on = 1;
  endtask

  // completions for every tag in flight, when automatic completions were off
  task automatic complete_in_flight();
    for (int t = 0; t < TAGS; t++)
      if (tag_busy[t])
        u_dsp.complete(t);
    u_dsp.wait_manual();
  endtask

  function automatic bit quiet();
    return u_axi.idle() && expected_total() == 0 && tags_in_flight() == 0 && u_dsp.pending_count == 0 &&
           !cpl_valid && !dsp_valid;
  endfunction

  // stops the producer and waits until every packet has left and every completion has returned
  task automatic drain(input int timeout = 20000);
    int waited = 0;
    traffic_on = 0;
    while (traffic_busy)
      @(posedge clk);
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("not drained after %0d cycles: %0d packets expected, %0d tags in flight, AXI idle %0d",
                       timeout, expected_total(), tags_in_flight(), u_axi.idle()));
        for (int q = 0; q < QUEUES; q++)
          if (expected_left(q) > 0)
            $display("  queue %0d: %0d packets not dispatched", q, expected_left(q));
        return;
      end
    end
    clocks(24);
  endtask

  // with nothing in flight, a queue's credit equals its quota and its ring is empty
  task automatic check_queue(input int q);
    logic [31:0] credit = 32'(history_current(QUOTA, q)) - 32'(inflight_sum[q]);
    apb_check(a_qcredit(q), credit);
    apb_check(a_qstatus(q), {8'h00, 8'h00, 8'(next_slot[q]), 8'(last_doorbell[q])}, 32'h02FF_FFFF);
  endtask

  task automatic check_traffic_queues();
    for (int i = 0; i < traffic_queues; i++)
      check_queue(traffic_queue[i]);
  endtask

  task automatic check_cpl_err();
    apb_check(A_CPL_ERR, 32'(cpl_err_expected), 32'h0000_FFFF);
  endtask

  // RESETS
  task automatic core_reset(input real length_ns = RESET_NS);
    traffic_on = 0;
    rst_n = 0;
    reset_core();
    clear_rings();
    forget_owners();
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset(input real length_ns = RESET_NS);
    presetn = 0;
    #(length_ns);
    presetn = 1;
  endtask

  task automatic both_reset(input real length_ns = RESET_NS);
    traffic_on = 0;
    rst_n = 0;
    presetn = 0;
    reset_core();
    clear_rings();
    forget_owners();
    #(length_ns);
    rst_n = 1;
    presetn = 1;
  endtask

  // Both resets fall after time zero, so that their asynchronous assertion sees an edge.
  task automatic first_reset();
    #0.1;
    rst_n = 0;
    presetn = 0;
    #0.5;
    reset_core();
    clear_rings();
    forget_owners();
    #(2.0 * RESET_NS + 0.37);
    presetn = 1;
    #1.3;
    rst_n = 1;
    wait_core_ready();
    num_queues = QUEUES;
    begin
      logic [31:0] id;
      apb_read(A_ID, id);
      if (id[31:16] !== 16'h4851 || id[7:0] !== 8'h01)
        fail($sformatf("ID reads %h", id));
      if (id[15:8] < 8'd48 || id[15:8] > 8'd64)
        fail($sformatf("ID gives %0d queues, outside 48 to 64", id[15:8]));
      else
        num_queues = int'(id[15:8]);
    end
  endtask

  // BIST
  longint bist_measured;

  task automatic bist_body(input bit expect_error, input bit probe, input logic [19:0] expected_fail);
    logic [31:0] status;
    logic [31:0] value;
    longint start;
    bit seen_busy = 0;
    int polls = 0;
    start = cycle;
    apb_write(A_BIST_CTRL, 32'h1, int'(expect_error));
    if (expect_error || last_error)
      return;
    if (probe) begin
      int ticket;
      int resp;
      cpl_ready_probe = 400;
      push(0, 0, make_packet(1), PAIR, SLVERR, 0, 0, ticket);
      u_axi.wait_response(ticket, resp);
      apb_write(a_desc_ctrl(1), ctrl_word(100, 1, 1), 1);
      apb_check(a_qstatus(1), 0, 0, 1);
      apb_check(a_qcredit(2), 0, 0, 1);
      apb_check(a_owner_hi(3), 0, 0, 1);
      apb_write(A_BIST_CTRL, 32'h1, 1);
      apb_check(A_STATUS, 32'h3, 32'h3);
      seen_busy = 1;
      if (!u_axi.idle())
        fail("AXI burst outstanding during BIST");
    end
    do begin
      apb_read(A_STATUS, status);
      polls++;
      if (status[1])
        seen_busy = 1;
      if (polls > 5000) begin
        fail("BIST never finished");
        return;
      end
    end while (!(seen_busy && !status[1] && status[2]));
    bist_measured = cycle - start;
    clear_descriptors();
    clear_rings();
    for (int q = 0; q < QUEUES; q++) begin
      owner_lo_known[q] = 1;
      owner_hi_known[q] = 1;
      owner_shadow[q] = 0;
    end
    if (status[3] !== (expected_fail == 0))
      fail($sformatf("STATUS passed bit %b, expected %b", status[3], expected_fail == 0));
    apb_check(A_BIST_FAIL, 32'(expected_fail), 32'h000F_FFFF);
    apb_read(A_BIST_CYCLES, value);
    if (value[15:0] == 0 || longint'(value[15:0]) > bist_measured || bist_measured - longint'(value[15:0]) > 400)
      fail($sformatf("BIST_CYCLES reads %0d; the bench measured %0d from the start write to done", value[15:0],
                     bist_measured));
  endtask

  bit          bist_request = 0;
  bit          bist_done = 0;
  bit          bist_expect_error;
  bit          bist_probe;
  logic [19:0] bist_expected;

  initial begin
    bist_request = 0;
    bist_done = 0;
    forever begin
      wait (bist_request === 1'b1);
      bist_body(bist_expect_error, bist_probe, bist_expected);
      bist_done = 1;
      wait (bist_request === 1'b0);
      bist_done = 0;
    end
  end

  // one BIST start, and with it accepted the whole pass and its results
  task automatic bist_run(input bit expect_error, input bit probe, input logic [19:0] expected_fail);
    bist_expect_error = expect_error;
    bist_probe = probe;
    bist_expected = expected_fail;
    bist_request = 1;
    wait (bist_done === 1'b1);
    bist_request = 0;
    wait (bist_done === 1'b0);
  endtask

  // DIRECTED CASES
  localparam int OP_AXI = 8'h01;
  localparam int OP_APB_WRITE = 8'h02;
  localparam int OP_APB_READ = 8'h03;
  localparam int OP_SETTLE = 8'h04;
  localparam int OP_READY = 8'h05;
  localparam int OP_COMPLETE = 8'h06;
  localparam int OP_COMPLETE_FREE = 8'h07;
  localparam int OP_BIST = 8'h08;
  localparam int OP_WAIT = 8'h09;
  localparam int OP_SYNC = 8'h0A;
  localparam int OP_END = 8'hFF;

  logic [127:0] case_ops [4096];
  logic [287:0] case_beats [4096];
  logic [591:0] case_dispatches [CASE_DISPATCHES];

  task automatic wait_dispatches(input int count, input int timeout = 2000);
    int waited = 0;
    while (dispatched_total < count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("waited %0d cycles for dispatch %0d", timeout, count - 1));
        return;
      end
    end
  endtask

  task automatic case_body(input string name);
    string folder = "tests/cases/";
    int pc = 0;
    for (int i = 0; i < CASE_DISPATCHES; i++)
      case_dispatches[i] = 0;
    for (int i = 0; i < 4096; i++)
      case_ops[i] = 0;
    $readmemh({folder, name, "_ops.hex"}, case_ops);
    $readmemh({folder, name, "_beats.hex"}, case_beats);
    $readmemh({folder, name, "_dispatch.hex"}, case_dispatches);
    case_expect_count = 0;
    for (int i = 0; i < CASE_DISPATCHES && case_dispatches[i][591] === 1'b1; i++) begin
      case_expect[i] = case_dispatches[i];
      case_expect_count++;
      expect_packet(int'(case_dispatches[i][583:576]), case_dispatches[i][511:0], 0, 0);
    end
    case_base = dispatched_total;
    case_active = 1;
    u_dsp.auto_complete = 0;
    $display("case %s: %0d dispatches expected", name, case_expect_count);
    forever begin
      logic [127:0] op = case_ops[pc];
      int code = int'(op[127:120]);
      int flags = int'(op[119:112]);
      int arg = int'(op[111:96]);
      logic [31:0] w1 = op[95:64];
      logic [31:0] w2 = op[63:32];
      logic [31:0] w3 = op[31:0];
      if ($isunknown(op) || code == 0) begin
        fail($sformatf("case %s: step %0d unreadable", name, pc));
        break;
      end
      if (code == OP_END)
        break;
      case (code)
        OP_AXI: begin
          int length = int'(w1[23:16]);
          int ticket;
          int resp;
          for (int i = 0; i <= length; i++)
            u_axi.beat(case_beats[arg + i][255:0], case_beats[arg + i][287:256], 0);
          u_axi.burst(w1[31:24], w2[15:0], length, int'(w1[10:8]), int'(w1[1:0]), flags & 3, 0,
                      (flags & 4) ? 4 : 0, 0, ticket);
          if (!(flags & 8)) begin
            u_axi.wait_response(ticket, resp);
            clocks(8 + int'(w3));
          end
        end
        OP_APB_WRITE:
          apb_write(w1[11:0], w2, flags & 1);
        OP_APB_READ:
          apb_check(w1[11:0], w2, w3, flags & 1);
        OP_SETTLE: begin
          u_axi.wait_idle();
          clocks(arg);
          if (dispatched_total - case_base != int'(w1))
            fail($sformatf("case %s step %0d: %0d packets dispatched, the model gives %0d", name, pc,
                           dispatched_total - case_base, w1));
        end
        OP_READY:
          u_dsp.set_ready(arg ? 100 : 0, 0);
        OP_COMPLETE: begin
          int index = case_base + int'(w1);
          wait_dispatches(index + 1);
          u_dsp.complete(log_tag[index % LOG_SIZE]);
          u_dsp.wait_manual();
          if (u_dsp.last_credited !== !(flags & 1))
            fail($sformatf("case %s step %0d: completion of dispatch %0d credited %0d", name, pc, w1,
                           u_dsp.last_credited));
          clocks(16);
        end
        OP_COMPLETE_FREE: begin
          u_dsp.complete(free_tag(random_range(0, TAGS - 1)));
          u_dsp.wait_manual();
          clocks(4);
        end
        OP_BIST:
          bist_run(flags & 1, (flags & 2) != 0, w1[19:0]);
        OP_WAIT:
          clocks(arg);
        OP_SYNC:
          u_axi.wait_idle();
        default:
          fail($sformatf("case %s: unknown step code %h", name, code));
      endcase
      pc++;
    end
    u_axi.wait_idle();
    clocks(48);
    if (dispatched_total - case_base != case_expect_count)
      fail($sformatf("case %s ends with %0d dispatches, the model gives %0d", name, dispatched_total - case_base,
                     case_expect_count));
    case_active = 0;
    u_dsp.auto_complete = 1;
    clear_rings_from_case();
  endtask

  bit    case_request = 0;
  bit    case_done = 0;
  string case_name;

  initial begin
    case_request = 0;
    case_done = 0;
    forever begin
      wait (case_request === 1'b1);
      case_body(case_name);
      case_done = 1;
      wait (case_request === 1'b0);
      case_done = 0;
    end
  end

  task automatic run_case(input string name);
    case_name = name;
    case_request = 1;
    wait (case_done === 1'b1);
    case_request = 0;
    wait (case_done === 1'b0);
  endtask

  // the case left its queues with rings advanced; the producer continues from the block's read index
  task automatic clear_rings_from_case();
    for (int q = 0; q < num_queues; q++) begin
      logic [31:0] status;
      apb_read(a_qstatus(q), status);
      next_slot[q] = int'(status[15:8]);
      last_doorbell[q] = int'(status[7:0]);
      pushed[q] = accepted_per_queue[q];
    end
  endtask

  // FIGURES
  function automatic real window_rate(input bit dispatches, input longint low, input longint high);
    int first = -1;
    int last = -1;
    int total = dispatches ? dispatched_total : pushed_total;
    for (int i = 0; i < total && i < LOG_SIZE; i++) begin
      longint at = dispatches ? log_cycle[i] : push_cycle[i];
      if (at >= low && at <= high) begin
        if (first < 0)
          first = i;
        last = i;
      end
    end
    if (first < 0 || last <= first)
      return 0.0;
    if (dispatches)
      return real'(last - first) / real'(log_cycle[last] - log_cycle[first]);
    return real'(last - first) / real'(push_cycle[last] - push_cycle[first]);
  endfunction

  // COMMON SET-UPS
  task automatic add_traffic_queue(input int q, input int quota, input int level);
    traffic_queue[traffic_queues] = q;
    traffic_queues++;
    configure(q, quota, level, 1, {$urandom(), $urandom()});
  endtask

  task automatic reconfigure_traffic(input int quota);
    for (int i = 0; i < traffic_queues; i++) begin
      int q = traffic_queue[i];
      configure(q, quota, queue_priority[q], 1, {$urandom(), $urandom()});
    end
  endtask

  function automatic int in_view();
    int total = 0;
    for (int i = 0; i < traffic_queues; i++)
      total += pushed[traffic_queue[i]] - accepted_per_queue[traffic_queue[i]];
    return total;
  endfunction

  // WORKLOAD
  // Four queues at two levels. The rings are filled while dsp_ready is low, so that the measured window
  // starts with work in every ring; then both ports run at their full rate.
  task automatic run_workload(input int mode);
    longint released;
    longint stopped;
    real dispatch_rate;
    real push_rate;
    int waited = 0;
    traffic_queues = 0;
    add_traffic_queue(4, 24'h40_0000, 6);
    add_traffic_queue(9, 24'h40_0000, 6);
    add_traffic_queue(22, 24'h40_0000, 2);
    add_traffic_queue(37, 24'h40_0000, 2);
    traffic_count_max = 4095;
    traffic_limit = 6;
    u_dsp.delay_min = 1;
    u_dsp.delay_max = 16;
    u_dsp.set_ready(0, 0);
    start_traffic(mode);
    while (in_view() < 6 * traffic_queues || !u_axi.idle()) begin
      @(posedge clk);
      if (++waited > 4000) begin
        fail("workload: rings never filled");
        break;
      end
    end
    clocks(32);
    released = cycle;
    traffic_limit = SLOTS;
    u_dsp.set_ready(100, 0);
    clocks(9200);
    stopped = cycle;
    drain();
    check_traffic_queues();
    check_cpl_err();
    dispatch_rate = window_rate(1, released + 400, stopped - 100);
    push_rate = window_rate(0, released + 400, stopped - 100);
    $display("workload: %0.4f packets a cycle dispatched and %0.4f pushed over cycles %0d to %0d", dispatch_rate,
             push_rate, released + 400, stopped - 100);
    $display("FIGURE dispatch_mpps %0.3f", dispatch_rate * 1000.0 / period_ns);
    $display("FIGURE push_mpps %0.3f", push_rate * 1000.0 / period_ns);
  endtask

  // STALLS
  task automatic run_stalls();
    traffic_queues = 0;
    add_traffic_queue(2, 24'h10_0000, 9);
    add_traffic_queue(11, 900, 9);
    add_traffic_queue(19, 24'h10_0000, 4);
    add_traffic_queue(30, 24'h10_0000, 4);
    add_traffic_queue(41, 700, 4);
    add_traffic_queue(45, 24'h10_0000, 0);
    traffic_count_max = 300;
    traffic_gap_percent = 10;
    traffic_wfirst_percent = 10;
    u_dsp.delay_min = 0;
    u_dsp.delay_max = 60;
    u_axi.bready_percent = 70;
    u_dsp.set_ready(50, 20);
    start_traffic(MIXED);
    clocks(4000);
    u_dsp.set_ready(20, 60);
    clocks(2000);
    u_dsp.set_ready(85, 2);
    clocks(2000);
    u_dsp.set_ready(50, 1);
    clocks(2000);
    u_dsp.set_ready(100, 0);
    drain();
    u_axi.bready_percent = 100;
    check_traffic_queues();
    check_cpl_err();
    all_tags();
  endtask

  // Completions are held back until all 512 tags are out, and the block must then stop granting. Single
  // tags are then completed one at a time, each letting exactly one packet out on the only free tag. The
  // list gives every group of 16 tags one release with a different index inside the group, and starts
  // with a tag whose group holds busy tags below it.
  task automatic all_tags();
    int base;
    int waited = 0;
    int release_tags [34];
    release_tags[0] = 233;
    release_tags[1] = 481;
    for (int g = 0; g < 32; g++)
      release_tags[2 + g] = 16 * g + (7 * g + 3) % 16;
    traffic_queues = 4;
    traffic_queue[0] = 2;
    traffic_queue[1] = 19;
    traffic_queue[2] = 30;
    traffic_queue[3] = 45;
    traffic_count_max = 255;
    traffic_gap_percent = 0;
    traffic_wfirst_percent = 0;
    traffic_limit = SLOTS;
    u_dsp.auto_complete = 0;
    base = dispatched_total;
    start_traffic(PAIR);
    while (dispatched_total - base < TAGS) begin
      @(posedge clk);
      if (++waited > 8000) begin
        fail($sformatf("stalls: only %0d packets left with completions held back", dispatched_total - base));
        break;
      end
    end
    clocks(60);
    if (dispatched_total - base != TAGS)
      fail($sformatf("stalls: %0d packets left with %0d tags", dispatched_total - base, TAGS));
    if (in_view() == 0)
      fail("stalls: no packet waits for a tag");

    for (int i = 0; i < 34; i++) begin
      base = dispatched_total;
      u_dsp.complete(release_tags[i]);
      u_dsp.wait_manual();
      wait_dispatches(base + 1, 200);
      clocks(24);
      if (dispatched_total != base + 1)
        fail($sformatf("stalls: %0d packets left after tag %0d was completed alone", dispatched_total - base,
                       release_tags[i]));
    end

    traffic_on = 0;
    while (traffic_busy)
      @(posedge clk);
    u_dsp.auto_complete = 1;
    complete_in_flight();
    drain();
    check_traffic_queues();
    check_cpl_err();
  endtask

  // LATENCY
  task automatic run_latency();
    int seen [16];
    int ticket;
    int base;
    logic [63:0] owner = 64'h0123_4567_89AB_CDEF;
    for (int i = 0; i < 16; i++)
      seen[i] = 0;
    configure(3, 24'h10_0000, 5, 1, owner);
    configure(5, 24'h10_0000, 5, 1, owner + 1);
    configure(6, 24'h10_0000, 12, 1, owner + 2);
    configure(10, 0, 1, 1, owner + 3);

    // idle latency from the last W beat to dsp_valid
    for (int i = 0; i < 24; i++) begin
      longint latency;
      clocks(20 + i % 5);
      base = dispatched_total;
      push(3, next_slot[3] % SLOTS, make_packet(random_range(0, 100)), i < 12 ? PAIR : SPLIT, OKAY, 0, 0, ticket);
      next_slot[3]++;
      pushed[3]++;
      wait_dispatches(base + 1);
      latency = log_appear[base % LOG_SIZE] - 1 - u_axi.last_beat_cycle[ticket % TICKETS];
      if (latency < 0 || latency > 15)
        fail($sformatf("idle latency %0d cycles from the last W beat to dsp_valid", latency));
      else
        seen[latency]++;
      if (latency != 8 && latency != 9)
        fail($sformatf("idle latency %0d cycles, the specification gives 8 or 9", latency));
    end
    $display("latency: 8 cycles %0d times, 9 cycles %0d times", seen[8], seen[9]);
    drain();

    // one queue alone: a grant every fourth cycle
    plug_output(10);
    for (int i = 0; i < 8; i++)
      push_wait(3, make_packet(i));
    check_spacing(3, -1, 8, 4);

    // two queues in one level, and a high with a low level: a grant every second cycle
    plug_output(10);
    for (int i = 0; i < 8; i++) begin
      push_wait(3, make_packet(i));
      push_wait(5, make_packet(i));
    end
    check_spacing(5, 3, 16, 2);
    plug_output(10);
    for (int i = 0; i < 8; i++) begin
      push_wait(3, make_packet(i));
      push_wait(6, make_packet(i));
    end
    check_spacing(6, 3, 16, 2);
    drain();
    check_queue(3);
    check_queue(5);
    check_queue(6);
  endtask

  // fills the output stage with three packets of the plug queue while dsp_ready is low
  task automatic plug_output(input int plug);
    u_dsp.set_ready(0, 0);
    for (int i = 0; i < 3; i++)
      push_wait(plug, make_packet(0));
    clocks(40);
  endtask

  // releases the plug and checks the spacing of the next packets, alternating between first and second when
  // a second queue is given
  task automatic check_spacing(input int first, input int second, input int count, input int spacing);
    int base = dispatched_total;
    clocks(40);
    if (dispatched_total != base)
      fail("packets left while dsp_ready was low");
    u_dsp.set_ready(100, 0);
    wait_dispatches(base + 3 + count);
    for (int i = 0; i < count; i++) begin
      int index = (base + 3 + i) % LOG_SIZE;
      int expected = (second < 0 || i % 2 == 0) ? first : second;
      if (log_queue[index] != expected)
        fail($sformatf("packet %0d after the plug came from queue %0d, expected queue %0d", i, log_queue[index],
                       expected));
      if (i > 0 && log_cycle[index] - log_cycle[(index + LOG_SIZE - 1) % LOG_SIZE] != spacing)
        fail($sformatf("packet %0d after the plug left %0d cycles after the one before, expected %0d", i,
                       log_cycle[index] - log_cycle[(index + LOG_SIZE - 1) % LOG_SIZE], spacing));
    end
    clocks(40);
  endtask

  // CREDITS
  task automatic run_credits();
    logic [63:0] owner = 64'hC0DE_0000_0000_0000;
    run_case("credits");
    u_dsp.set_ready(100, 0);

    // a refill of one queue and a header landing in an idle queue on the same edge
    configure(20, 24'h1_0000, 4, 1, owner + 20);
    configure(21, 77, 4, 1, owner + 21);
    for (int mode = PAIR; mode <= SPLIT; mode++)
      for (int gap = 0; gap < 16; gap++) begin
        int ticket;
        int base = dispatched_total;
        push(20, next_slot[20] % SLOTS, make_packet(10), PAIR, OKAY, 0, 0, ticket);
        push(20, (next_slot[20] + 1) % SLOTS, make_packet(20), PAIR, OKAY, 0, 0, ticket);
        push(21, next_slot[21] % SLOTS, make_packet(77), mode, OKAY, gap, gap, ticket);
        next_slot[20] += 2;
        pushed[20] += 2;
        next_slot[21]++;
        pushed[21]++;
        wait_dispatches(base + 3, 400);
        drain();
      end
    check_queue(20);
    check_queue(21);

    // A queue disabled while it is being granted stops within the grant pipeline: the enable register,
    // the registered eligible bit, the level select and the grant register, then three cycles to dsp_valid.
    // Eight packets are pushed at full rate behind the start of the disable write, at a delay that moves
    // the disable across the queue's grants.
    begin
      int cut = 0;
      for (int round = 0; round < 12; round++) begin
        int base;
        int left;
        longint disabled_at;
        configure(23, 24'h1_0000, 7, 1, owner + 23);
        shift_pclk();
        base = dispatched_total;
        side_done = 0;
        fork
          begin
            int ticket;
            while (apb_psel !== 1'b1)
              @(posedge clk);
            clocks(3 * round);
            for (int i = 0; i < 8; i++) begin
              push(23, next_slot[23] % SLOTS, make_packet(i), PAIR, OKAY, 0, 0, ticket);
              next_slot[23]++;
              pushed[23]++;
            end
            side_done = 1;
          end
        join_none
        set_enable(23, 0);
        wait (side_done === 1'b1);
        disabled_at = u_apb.end_cycle;
        u_axi.wait_idle();
        clocks(80);
        left = 8 - (dispatched_total - base);
        for (int i = base; i < dispatched_total; i++)
          if (log_queue[i % LOG_SIZE] == 23 && log_appear[i % LOG_SIZE] > disabled_at + 6)
            fail($sformatf("queue 23 packet appeared %0d cycles after its disable was acknowledged",
                           log_appear[i % LOG_SIZE] - disabled_at));
        if (left > 0 && left < 8)
          cut++;
        begin
          logic [7:0] valid_bits = 0;
          for (int i = 0; i < left; i++)
            valid_bits[(next_slot[23] - left + i) % SLOTS] = 1;
          apb_check(a_qstatus(23), {8'h00, valid_bits, 8'(next_slot[23] - left), 8'h00}, 32'h00FF_FF00);
        end
        set_enable(23, 1);
        drain();
        check_queue(23);
      end
      $display("credits: the disable stopped queue 23 mid-ring in %0d of 12 rounds", cut);
      if (cut < 3)
        fail("the disable landed mid-ring in fewer than 3 rounds, so the check says little");
    end

    // Quota writes land among the grants of a lone queue of zero-count packets. A grant in the cycle after a
    // quota write debits the credit that the write has just formed, which adds all ones to a credit of one
    // set bit and carries from that bit to the top. Zero and one bit in every second place start the carry
    // in every window of the prefix adder. About every second write meets a grant, and the credit is read
    // after each one, because a later debit can carry a wrong sum back to the right value.
    traffic_queues = 0;
    add_traffic_queue(25, 0, 6);
    traffic_count_max = 0;
    traffic_limit = SLOTS;
    u_dsp.delay_min = 1;
    u_dsp.delay_max = 16;
    start_traffic(PAIR);
    clocks(40);
    for (int round = 0; round < 4; round++)
      for (int place = -1; place <= 21; place += 2) begin
        int quota = place < 0 ? 0 : 1 << place;
        shift_pclk();
        apb_write(a_desc_ctrl(25), ctrl_word(quota, 6, 1));
        apb_check(a_qcredit(25), quota);
      end
    drain();
    check_queue(25);
  endtask

  // WLAST PLACEMENT
  // Each burst with wlast off beat awlen is queued directly between correct bursts, so the slave can find
  // the next burst's first beat by wlast alone. The queue stays disabled while they are written, so that
  // QSTATUS shows every slot that was written.
  task automatic wlast_send(input logic [15:0] addr, input int length, input int expect_resp, input int address_gap,
                            input int data_gap, output int ticket);
    next_id = next_id + 8'd29;
    u_axi.burst(next_id, addr, length, 5, 1, expect_resp, 0, address_gap, data_gap, ticket);
  endtask

  // beats of random data, wlast on the last one only
  task automatic wlast_run_on(input int beats);
    for (int i = 0; i < beats; i++)
      u_axi.beat_last({8{$urandom()}}, '1, i == beats - 1);
  endtask

  task automatic wlast_bursts();
    int q = 36;
    configure(q, 24'h10_0000, 3, 0, 64'hE000_0000_0000_0036);
    for (int timing = 0; timing < 8; timing++) begin
      int slot = next_slot[q] % SLOTS;
      int address_gap = timing % 4;
      int data_gap = (timing / 4) * 2;
      int late = 1 + timing % 3;              // beats after the one that should carry wlast
      int late_pair = 1 + timing % 5;
      int ticket;
      logic [511:0] first = make_packet(random_range(0, 15));
      logic [511:0] second = make_packet(random_range(0, 15));
      logic [511:0] third = make_packet(random_range(0, 15));
      logic [7:0] read_index = 8'(next_slot[q]);
      logic [7:0] valid_bits;
      u_axi.bready_percent = (timing % 2 == 1) ? 40 : 100;

      // header half: early wlast of a two-beat burst, late wlast of a single beat
      u_axi.beat(first[511:256], '1, 0);
      wlast_send(slot_address(q, slot, 1), 0, OKAY, 0, 0, ticket);
      u_axi.beat_last({8{$urandom()}}, '1, 1);
      wlast_send(slot_address(q, slot, 0), 1, SLVERR, address_gap, data_gap, ticket);
      wlast_run_on(late + 1);
      wlast_send(slot_address(q, slot, 0), 0, SLVERR, address_gap, data_gap, ticket);
      u_axi.beat(first[255:0], '1, 0);
      wlast_send(slot_address(q, slot, 0), 0, OKAY, 0, 0, ticket);
      expect_packet(q, first, ticket, 0);

      // body half already written: a late wlast must leave the first body in place
      u_axi.beat(second[511:256], '1, 0);
      wlast_send(slot_address(q, (slot + 1) % SLOTS, 1), 0, OKAY, 0, 0, ticket);
      wlast_run_on(late + 1);
      wlast_send(slot_address(q, (slot + 1) % SLOTS, 1), 0, SLVERR, address_gap, data_gap, ticket);
      u_axi.beat(second[255:0], '1, 0);
      wlast_send(slot_address(q, (slot + 1) % SLOTS, 0), 0, OKAY, 0, 0, ticket);
      expect_packet(q, second, ticket, 0);

      // two-beat burst with wlast up to five beats late; the lone header after it finds no body flag
      wlast_run_on(2 + late_pair);
      wlast_send(slot_address(q, (slot + 2) % SLOTS, 0), 1, SLVERR, address_gap, data_gap, ticket);
      u_axi.beat(third[255:0], '1, 0);
      wlast_send(slot_address(q, (slot + 2) % SLOTS, 0), 0, SLVERR, 0, 0, ticket);
      u_axi.beat(third[255:0], '1, 0);
      u_axi.beat(third[511:256], '1, 0);
      wlast_send(slot_address(q, (slot + 2) % SLOTS, 0), 1, OKAY, 0, 0, ticket);
      expect_packet(q, third, ticket, 0);

      // doorbell with its data running on, then a correct one; the refused index would set overrun
      u_axi.beat_last(256'(read_index + 8'd9 + 8'(timing)), 32'h0000_00FF, 0);
      u_axi.beat_last(256'(read_index + 8'd5), 32'h0000_00FF, 1);
      wlast_send(doorbell_address(q), 0, SLVERR, address_gap, data_gap, ticket);
      doorbell(q, int'(read_index) + 3, 0);

      u_axi.wait_idle();
      valid_bits = 8'b0000_0111 << slot | 8'b0000_0111 >> (SLOTS - slot);
      apb_check(a_qstatus(q), {8'h00, valid_bits, read_index, 8'(last_doorbell[q])}, 32'h06FF_FFFF);
      set_enable(q, 1);
      next_slot[q] += 3;
      pushed[q] += 3;
      drain();
      set_enable(q, 0);
    end
    u_axi.bready_percent = 100;
    check_queue(q);
  endtask

  // ERRORS
  task automatic run_errors();
    logic [63:0] owner = 64'hE000_0000_0000_0000;
    run_case("errors");
    u_dsp.set_ready(100, 0);

    // queue numbers beyond the block
    if (num_queues < QUEUES) begin
      axi_single(slot_address(num_queues, 0, 1), $urandom(), '1, SLVERR);
      axi_single(doorbell_address(num_queues), 1, '1, SLVERR);
      axi_single(slot_address(QUEUES - 1, 0, 1), $urandom(), '1, SLVERR);
    end

    // the stale-packet race at full speed: a body refused by the valid head slot, a header after the pop
    configure(30, 24'h10_0000, 2, 1, owner + 30);
    configure(31, 0, 1, 1, owner + 31);
    for (int mode = SPLIT; mode >= PAIR; mode--)
      for (int gap = 0; gap < 12; gap++) begin
        int slot;
        int body_ticket;
        int header_ticket;
        int body_resp;
        int header_resp;
        logic [511:0] late = make_packet(8);
        plug_output(31);
        slot = next_slot[30] % SLOTS;
        for (int i = 0; i < 8; i++)
          push_wait(30, make_packet(i));
        u_dsp.set_ready(100, 0);
        next_id = next_id + 8'd29;
        if (mode == SPLIT) begin
          u_axi.beat(late[511:256], '1, 0);
          u_axi.burst(next_id, slot_address(30, slot, 1), 0, 5, 1, ANY, 0, gap, gap, body_ticket);
          u_axi.beat(late[255:0], '1, 1);
          u_axi.burst(next_id, slot_address(30, slot, 0), 0, 5, 1, ANY, 1, 0, 0, header_ticket);
        end else begin
          u_axi.beat(late[255:0], '1, 0);
          u_axi.beat(late[511:256], '1, 1);
          u_axi.burst(next_id, slot_address(30, slot, 0), 1, 5, 1, ANY, 1, gap, gap, header_ticket);
          body_ticket = header_ticket;
        end
        expect_packet(30, late, header_ticket, 1);
        u_axi.wait_response(body_ticket, body_resp);
        u_axi.wait_response(header_ticket, header_resp);
        if (body_resp != header_resp)
          fail($sformatf("race at gap %0d: body answered %0d, header answered %0d", gap, body_resp, header_resp));
        next_slot[30] += (header_resp == OKAY) ? 1 : 0;
        pushed[30] += (header_resp == OKAY) ? 1 : 0;
        drain();
      end
    check_queue(30);

    wlast_bursts();

    // any write clears CPL_ERR
    apb_write(A_CPL_ERR, 32'hFFFF_FFFF);
    cpl_err_expected = 0;
    check_cpl_err();
  endtask

  // APB
  task automatic run_apb();
    run_case("apb");
    apb_check(a_desc_ctrl(num_queues - 1), 0, 32'h8000_0000);
    apb_check(a_qstatus(num_queues - 1), 0, 32'h00FF_FFFF);
    apb_check(a_qcredit(num_queues - 1), 0);
    for (int q = num_queues; q < QUEUES; q = (q == num_queues) ? QUEUES - 1 : QUEUES) begin
        apb_check(a_desc_ctrl(q), 0, 0, 1);
        apb_write(a_desc_ctrl(q), ctrl_word(5, 1, 1), 1);
        apb_check(a_owner_lo(q), 0, 0, 1);
        apb_write(a_owner_hi(q), 1, 1);
        apb_check(a_qstatus(q), 0, 0, 1);
        apb_write(a_qstatus(q), 0, 1);
        apb_check(a_qcredit(q), 0, 0, 1);
      end
    apb_write(A_CPL_ERR, 32'h0);
    apb_check(A_CPL_ERR, 0);

    // doorbell decode: every queue's write index lands in its own QSTATUS
    for (int pass = 0; pass < 2; pass++) begin
      for (int q = 0; q < num_queues; q++) begin
        axi_single(doorbell_address(q), 256'(q + 1 + 100 * pass), '1, OKAY);
        apb_check(a_qstatus(q), 32'(q + 1 + 100 * pass), 32'h0000_00FF);
      end
    end
    for (int q = 0; q < num_queues; q++) begin
      apb_write(a_qstatus(q), 0);
    end

    // quota rewrites on an idle, disabled queue: the credit always equals the last quota
    for (int step = 0; step < 16; step++) begin
      logic [23:0] quota;
      quota = 24'($urandom());
      apb_write(a_desc_ctrl(num_queues - 2), ctrl_word(quota, 0, 0));
      apb_check(a_qcredit(num_queues - 2), 32'(quota));
    end

    // slot decode: every queue carries a two-beat packet and a split one, so each queue's slot flags see
    // a header in either holding register and a pop, and then reads with its ring empty
    u_dsp.set_ready(100, 0);
    for (int q = 0; q < num_queues; q++)
      apb_write(a_desc_ctrl(q), ctrl_word(24'h1000, q % 4, 1));
    for (int q = 0; q < num_queues; q++)
      for (int mode = PAIR; mode <= SPLIT; mode++) begin
        int ticket;
        push(q, next_slot[q] % SLOTS, make_packet(random_range(0, 255)), mode, OKAY, 0, 0, ticket);
        next_slot[q]++;
        pushed[q]++;
      end
    drain();
    for (int q = 0; q < num_queues; q++)
      apb_check(a_qstatus(q), {8'h00, 8'h00, 8'(next_slot[q]), 8'h00}, 32'h00FF_FF00);
  endtask

  // ARBITER
  task automatic run_arbiter();
    run_case("arbiter");
  endtask

  // BIST
  task automatic run_bist();
    run_case("bist");
    $display("FIGURE bist_cycles %0d", bist_measured);

    // a stuck cell in each macro model in turn is flagged for that macro alone
    for (int m = 0; m < 20; m++) begin
      stuck_macro = macro_path(m);
      stuck_addr = random_range(0, macro_words(m) - 1);
      stuck_bit = random_range(0, macro_bits(m) - 1);
      stuck_value = 1'($urandom());
      bist_run(0, 0, 20'(1 << m));
      $display("bist: %s word %0d bit %0d stuck at %0d, BIST_FAIL checked", stuck_macro, stuck_addr, stuck_bit,
               stuck_value);
    end
    stuck_macro = "";
  endtask

  // RANDOM
  bit churn_on = 0;
  bit churn_busy = 0;

  // random descriptor traffic on the traffic queues while packets flow
  task automatic churn();
    churn_busy = 1;
    while (churn_on) begin
      int q = traffic_queue[random_range(0, traffic_queues - 1)];
      int quota = int'(history_current(QUOTA, q));
      bit enable = history_current(ENABLE, q) != 0;
      pclocks(random_range(2, 30));
      case (random_range(0, 7))
        0: apb_write(a_desc_ctrl(q), ctrl_word(random_range(2 * traffic_count_max, 5000), queue_priority[q],
                                                enable));
        1: apb_write(a_desc_ctrl(q), ctrl_word(quota, queue_priority[q], !enable));
        2: apb_write(a_desc_ctrl(q), ctrl_word(quota, random_range(0, 15), enable));
        3: apb_write(a_owner_lo(q), $urandom());
        4: apb_write(a_owner_hi(q), $urandom());
        5: apb_check(a_qcredit(q), 0, 0);
        6: apb_check(a_qstatus(q), 0, 0);
        default: check_cpl_err();
      endcase
    end
    churn_busy = 0;
  endtask

  // bursts that the rules refuse whatever the state, to an idle queue
  task automatic refused_burst(input int idle_queue);
    int ticket;
    logic [255:0] data = {8{$urandom()}};
    next_id = next_id + 8'd29;
    case (random_range(0, 7))
      0: begin
        u_axi.beat(data, '1, 0);
        u_axi.burst(next_id, slot_address(idle_queue, random_range(0, 7), 0), 0, 5, 1, SLVERR, 0, 0, 0, ticket);
      end
      1: begin
        u_axi.beat(data, 32'hFFFF_FFFF ^ (32'h1 << random_range(0, 31)), 0);
        u_axi.burst(next_id, slot_address(idle_queue, random_range(0, 7), 1), 0, 5, 1, SLVERR, 0, 0, 0, ticket);
      end
      2: begin
        u_axi.beat(data, '1, 0);
        u_axi.burst(next_id, slot_address(idle_queue, 0, 1), 0, random_range(0, 4), 1, SLVERR, 0, 0, 0, ticket);
      end
      3: begin
        for (int i = 0; i < 3; i++)
          u_axi.beat(data, '1, 0);
        u_axi.burst(next_id, slot_address(idle_queue, 2, 0), 2, 5, 1, SLVERR, 0, 0, 0, ticket);
      end
      4: begin
        u_axi.beat(data, '1, 0);
        u_axi.beat(data, '1, 0);
        u_axi.burst(next_id, doorbell_address(idle_queue), 1, 5, 1, SLVERR, 0, 0, 0, ticket);
      end
      5: begin
        u_axi.beat(data, 32'h0000_007F, 0);
        u_axi.burst(next_id, doorbell_address(idle_queue), 0, 5, 1, SLVERR, 0, 0, 0, ticket);
      end
      6: begin
        u_axi.beat(data, '1, 0);
        u_axi.burst(next_id, slot_address(idle_queue, 1, 1) | 16'h0008, 0, 5, 1, SLVERR, 0, 0, 0, ticket);
      end
      default: begin
        u_axi.beat(data, '1, 0);
        u_axi.beat(data, '1, 0);
        u_axi.burst(next_id, slot_address(idle_queue, 3, 1), 1, 5, 1, SLVERR, 0, 0, 0, ticket);
      end
    endcase
  endtask

  task automatic run_random();
    int idle_queue = num_queues - 1;
    traffic_queues = 0;
    for (int i = 0; i < 8; i++) begin
      int q;
      bit taken;
      do begin
        q = random_range(0, num_queues - 2);
        taken = 0;
        for (int j = 0; j < i; j++)
          taken |= traffic_queue[j] == q;
      end while (taken);
      add_traffic_queue(q, random_range(600, 6000), 3 * random_range(0, 5));
    end
    traffic_count_max = 250;
    for (int phase = 0; phase < 2; phase++) begin
      traffic_gap_percent = random_range(0, 30);
      traffic_wfirst_percent = random_range(0, 30);
      traffic_doorbell_percent = 30;
      u_dsp.delay_min = 0;
      u_dsp.delay_max = random_range(4, 120);
      u_axi.bready_percent = random_range(60, 100);
      u_dsp.set_ready(random_range(40, 100), random_range(0, 30));
      start_traffic(MIXED);
      churn_on = 1;
      fork
        churn();
      join_none
      for (int i = 0; i < 40; i++) begin
        clocks(random_range(50, 150));
        refused_burst(idle_queue);
        if (num_queues < QUEUES)
          axi_single(slot_address(num_queues + random_range(0, QUEUES - 1 - num_queues), 0, 1), 0, '1, SLVERR);
      end
      churn_on = 0;
      while (churn_busy)
        @(posedge clk);
      for (int i = 0; i < traffic_queues; i++)
        if (history_current(ENABLE, traffic_queue[i]) == 0)
          set_enable(traffic_queue[i], 1);
      u_dsp.set_ready(100, 0);
      drain();
      check_traffic_queues();
      check_cpl_err();

      // dropped completions while nothing is in flight
      u_dsp.auto_complete = 0;
      for (int i = 0; i < 5; i++)
        u_dsp.complete(free_tag(random_range(0, TAGS - 1)));
      u_dsp.wait_manual();
      u_dsp.auto_complete = 1;
      clocks(16);
      check_cpl_err();
      apb_write(A_CPL_ERR, $urandom());
      cpl_err_expected = 0;
      check_cpl_err();
      reconfigure_traffic(random_range(600, 6000));
    end
  endtask

  // RESETS
  int old_tags [TAGS];
  int old_tag_count;

  function automatic void remember_tags();
    old_tag_count = 0;
    for (int t = 0; t < TAGS; t++)
      if (tag_busy[t]) begin
        old_tags[old_tag_count] = t;
        old_tag_count++;
      end
  endfunction

  task automatic traffic_setup();
    traffic_queues = 0;
    add_traffic_queue(1, 24'h2000, 8);
    add_traffic_queue(6, 24'h2000, 8);
    add_traffic_queue(17, 24'h2000, 3);
    add_traffic_queue(40, 24'h2000, 0);
    traffic_count_max = 255;
    traffic_gap_percent = 10;
    traffic_wfirst_percent = 10;
    u_dsp.delay_min = 0;
    u_dsp.delay_max = 40;
  endtask

  // after a core reset every queue reads empty, disabled and without credit
  task automatic check_cleared();
    apb_check(A_STATUS, 32'h1, 32'hF);
    apb_check(A_CPL_ERR, 0, 32'hFFFF);
    apb_check(A_BIST_FAIL, 0, 32'hF_FFFF);
    for (int i = 0; i < traffic_queues; i++) begin
      int q = traffic_queue[i];
      apb_check(a_qstatus(q), 0, 32'h06FF_FFFF);
      apb_check(a_qcredit(q), 0);
      apb_check(a_desc_ctrl(q), 0, 32'h8000_0000);
    end
  endtask

  task automatic sub_cycle_delay();
    #(period_ns * real'($urandom_range(1, 999)) / 1000.0);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int ticket;
    int resp;
    int base;

    // core reset alone in mid-traffic, then an access on every port in its first cycle
    $display("resets: core reset in mid-traffic from cycle %0d", cycle);
    traffic_setup();
    u_dsp.set_ready(80, 4);
    start_traffic(MIXED);
    clocks(random_range(300, 800));
    u_dsp.auto_complete = 0;
    clocks(60);
    remember_tags();
    if (old_tag_count == 0)
      fail("resets: no tag in flight before the core reset");
    u_axi.hold_in_reset = 1;
    u_dsp.hold_in_reset = 1;
    shift_pclk();
    sub_cycle_delay();
    side_done = 0;
    fork
      begin
        #5.0;
        apb_check(a_qcredit(1), 0, 0, 1);
        side_done = 1;
      end
    join_none
    core_reset();
    wait (side_done === 1'b1);
    u_axi.hold_in_reset = 0;
    u_dsp.hold_in_reset = 0;
    u_dsp.keep_in_reset = 0;
    push(6, 0, make_packet(5), PAIR, OKAY, 0, 0, ticket);
    next_slot[6] = 1;
    pushed[6]++;
    for (int i = 0; i < old_tag_count; i++)
      u_dsp.complete(old_tags[i]);
    side_done = 0;
    fork
      begin
        logic [31:0] rdata;
        bit error;
        bit aborted;
        u_apb.access(1, a_desc_ctrl(9), ctrl_word(33, 2, 0), rdata, error, aborted);
        if (!error) begin
          u_apb.access(0, a_desc_ctrl(9), 0, rdata, error, aborted);
          if (rdata !== ctrl_word(33, 2, 0))
            fail($sformatf("DESC_CTRL written in the first cycle after the core reset reads %h", rdata));
        end
        side_done = 1;
      end
    join_none
    u_axi.wait_response(ticket, resp);
    u_dsp.wait_manual();
    wait (side_done === 1'b1);
    if (resp != OKAY)
      fail("push in the first cycle after the core reset was refused");
    wait_core_ready();
    clocks(16);
    apb_check(A_CPL_ERR, 32'(old_tag_count), 32'hFFFF);
    traffic_setup();
    apb_check(a_qcredit(6), 24'h2000 - 5);
    complete_in_flight();
    u_dsp.auto_complete = 1;
    start_traffic(MIXED);
    clocks(600);
    drain();
    check_traffic_queues();
    check_cpl_err();

    // APB reset alone in mid-traffic: the core keeps dispatching
    $display("resets: APB reset in mid-traffic from cycle %0d", cycle);
    start_traffic(MIXED);
    clocks(random_range(200, 600));
    base = dispatched_total;
    shift_pclk();
    sub_cycle_delay();
    side_done = 0;
    fork
      begin
        u_apb.hold_through_reset(A_ID);
        side_done = 1;
      end
    join_none
    apb_reset();
    wait (side_done === 1'b1);
    if (dispatched_total == base)
      fail("no packet left while presetn was held");
    apb_check(A_ID, 32'h4851_0001, 32'hFFFF_00FF);
    for (int i = 0; i < traffic_queues; i++) begin
      int q = traffic_queue[i];
      apb_check(a_desc_ctrl(q), ctrl_word(int'(history_current(QUOTA, q)), queue_priority[q], 1));
    end
    clocks(300);
    drain();
    check_traffic_queues();

    // minimum-length resets from a random state, alone and together
    $display("resets: minimum-length resets from random states from cycle %0d", cycle);
    for (int round = 0; round < 9; round++) begin
      int kind = round % 3;
      traffic_setup();
      u_dsp.set_ready(random_range(30, 100), random_range(0, 10));
      u_axi.bready_percent = random_range(50, 100);
      start_traffic(MIXED);
      churn_on = 1;
      fork
        begin
          churn_busy = 1;
          while (churn_on) begin
            logic [31:0] rdata;
            bit error;
            bit aborted;
            u_apb.access(0, a_qcredit(traffic_queue[random_range(0, traffic_queues - 1)]), 0, rdata, error,
                         aborted);
            pclocks(random_range(0, 3));
          end
          churn_busy = 0;
        end
      join_none
      clocks(random_range(100, 1200));
      shift_pclk();
      sub_cycle_delay();
      case (kind)
        0: core_reset();
        1: apb_reset();
        default: both_reset();
      endcase
      churn_on = 0;
      while (churn_busy)
        @(posedge pclk);
      u_axi.bready_percent = 100;
      if (kind != 1) begin
        wait_core_ready();
        check_cleared();
        traffic_setup();
      end
      start_traffic(MIXED);
      clocks(400);
      u_dsp.set_ready(100, 0);
      drain();
      check_traffic_queues();
    end

    // a reset in each core cycle of one crossing access
    $display("resets: resets across a crossing write from cycle %0d", cycle);
    sweep_crossing();

    // a packet waiting at the port through a core reset must not leave afterwards
    $display("resets: core reset with a packet at the port from cycle %0d", cycle);
    traffic_queues = 0;
    add_traffic_queue(12, 24'h1000, 5);
    u_dsp.set_ready(0, 0);
    for (int i = 0; i < 5; i++)
      push_wait(12, make_packet(i));
    clocks(30);
    if (dsp_valid !== 1'b1)
      fail("no packet waiting at the port before the core reset");
    sub_cycle_delay();
    core_reset();
    base = dispatched_total;
    for (int i = 0; i < 60; i++) begin
      @(posedge clk);
      if (dsp_valid !== 1'b0)
        fail("dsp_valid high after the core reset with nothing pushed");
    end
    u_dsp.set_ready(100, 0);
    clocks(200);
    if (dispatched_total != base)
      fail("a packet from before the core reset left the port");

    // a completion sent twice after a reset is counted once
    wait_core_ready();
    configure(12, 24'h1000, 5, 1, 64'h1212);
    u_dsp.auto_complete = 0;
    push_wait(12, make_packet(9));
    wait_dispatches(base + 1);
    u_dsp.complete(log_tag[base % LOG_SIZE]);
    u_dsp.complete(log_tag[base % LOG_SIZE]);
    u_dsp.wait_manual();
    clocks(16);
    check_cpl_err();
    apb_check(a_qcredit(12), 24'h1000);
    u_dsp.auto_complete = 1;

    // test_mode inside a core reset: the macros stay disabled, so the owner words keep their values
    $display("resets: test_mode inside a core reset from cycle %0d", cycle);
    test_mode_reset();
  endtask

  // The owner words of two queues are written, and a descriptor write to one of them is the last core
  // access, so the crossing's write port holds an address and data that must not reach a macro.
  task automatic test_mode_reset();
    logic [63:0] owner [2];
    int          queue [2];
    queue[0] = 0;
    queue[1] = 5;
    for (int i = 0; i < 2; i++) begin
      owner[i] = {$urandom(), $urandom()} | 64'h1_0000_0001;
      configure(queue[i], 24'h100, 2, 0, owner[i]);
    end
    apb_write(a_desc_ctrl(queue[1]), ctrl_word(24'h200, 3, 0));
    clocks(8);
    sub_cycle_delay();
    traffic_on = 0;
    rst_n = 0;
    reset_core();
    clear_rings();
    forget_owners();
    clocks(8);
    test_mode = 1;
    clocks(40);
    test_mode = 0;
    clocks(8);
    rst_n = 1;
    wait_core_ready();
    for (int i = 0; i < 2; i++) begin
      apb_check(a_owner_lo(queue[i]), owner[i][31:0]);
      apb_check(a_owner_hi(queue[i]), owner[i][63:32]);
    end
  endtask

  // Sweeps the assertion of each reset over every core cycle of one crossing write to DESC_CTRL.
  task automatic sweep_crossing();
    int length;
    logic [31:0] old_ctrl = ctrl_word(100, 3, 1);
    logic [31:0] new_ctrl = ctrl_word(200, 3, 1);
    wait_core_ready();
    traffic_queues = 0;
    add_traffic_queue(9, 100, 3);
    apb_write(a_desc_ctrl(9), new_ctrl);
    length = int'(u_apb.end_cycle - u_apb.start_cycle) + 4;
    $display("resets: a crossing write takes %0d core cycles", length - 4);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= length; offset++) begin
        logic [31:0] readback;
        bit error;
        bit aborted;
        logic [31:0] rdata;
        shift_pclk();
        apb_write(a_desc_ctrl(9), old_ctrl);
        side_done = 0;
        fork
          begin
            while (apb_psel !== 1'b1)
              @(posedge clk);
            clocks(offset);
            sub_cycle_delay();
            case (kind)
              0: core_reset();
              1: apb_reset();
              default: both_reset();
            endcase
            side_done = 1;
          end
        join_none
        apb_access(1, a_desc_ctrl(9), new_ctrl, rdata, error, aborted);
        wait (side_done === 1'b1);
        if (kind != 1) begin
          if (aborted)
            finish_pending(0);
          wait_core_ready();
          apb_check(a_desc_ctrl(9), 0, 32'h8000_0000);
          apb_check(a_qcredit(9), 0);
        end else begin
          apb_read(a_desc_ctrl(9), readback);
          if (readback !== old_ctrl && readback !== new_ctrl)
            fail($sformatf("DESC_CTRL reads %h after an APB reset during its write of %h over %h", readback, new_ctrl,
                           old_ctrl));
          if (aborted) begin
            pending_queue = 9;
            pending_field[QUOTA] = hist_count[QUOTA][9] - 1;
            pending_field[ENABLE] = hist_count[ENABLE][9] - 1;
            pending_field[OWNER] = -1;
            finish_pending(readback === new_ctrl);
          end
          apb_check(a_qcredit(9), {8'h00, readback[23:0]});
        end
        if (offset % 4 == 0) begin
          configure(9, 100, 3, 1, {$urandom(), $urandom()});
          push_wait(9, make_packet(random_range(0, 100)));
          drain(2000);
        end
      end
  endtask

  // MAIN
  // Each run is a process of its own, which keeps the generated code of any one process small.
  bit run_finished = 0;
  int run_number = 0;

  function automatic int run_index(input string name);
    case (name)
      "workload": return 1;
      "split":    return 2;
      "stalls":   return 3;
      "bist":     return 4;
      "credits":  return 5;
      "errors":   return 6;
      "resets":   return 7;
      "latency":  return 8;
      "apb":      return 9;
      "arbiter":  return 10;
      "random":   return 11;
      default:    return 0;
    endcase
  endfunction

  initial begin
    wait (run_number == 1 || run_number == 2);
    run_workload(run_number == 2 ? SPLIT : PAIR);
    run_finished = 1;
  end

  initial begin
    wait (run_number == 3);
    run_stalls();
    run_finished = 1;
  end

  initial begin
    wait (run_number == 4);
    run_bist();
    run_finished = 1;
  end

  initial begin
    wait (run_number == 5);
    run_credits();
    run_finished = 1;
  end

  initial begin
    wait (run_number == 6);
    run_errors();
    run_finished = 1;
  end

  initial begin
    wait (run_number == 7);
    run_resets();
    run_finished = 1;
  end

  initial begin
    wait (run_number == 8);
    run_latency();
    run_finished = 1;
  end

  initial begin
    wait (run_number == 9);
    run_apb();
    run_finished = 1;
  end

  initial begin
    wait (run_number == 10);
    run_arbiter();
    run_finished = 1;
  end

  initial begin
    wait (run_number == 11);
    run_random();
    run_finished = 1;
  end

  initial begin
    rst_n = 1;
    presetn = 1;
    test_mode = 0;
    run_number = 0;
    run_finished = 0;
    cycle = 0;
    errors = 0;
    next_id = 0;
    reset_acted = 0;
    core_port_reported = 0;
    apb_port_reported = 0;
    core_reset_edges = 0;
    port_failures = 0;
    apb_port_failures = 0;
    apb_reset_edges = 0;
    cpl_ready_probe = 0;
    case_active = 0;
    for (int q = 0; q < QUEUES; q++) begin
      queue_priority[q] = 0;
      accepted_per_queue[q] = 0;
      expect_head[q] = 0;
      expect_tail[q] = 0;
      hist_count[0][q] = 0;
      hist_count[1][q] = 0;
      hist_count[2][q] = 0;
    end
    dispatched_total = 0;
    completed_total = 0;
    pushed_total = 0;
    next_ticket = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    first_reset();
    $display("run %s, seed %0d, clk period %0.3f ns, %0d queues", test, seed, period_ns, num_queues);
    run_number = run_index(test);
    if (run_number == 0)
      fail($sformatf("unknown test '%s'", test));
    else
      wait (run_finished === 1'b1);
    if (port_failures > 1)
      fail($sformatf("a port stayed active in %0d core resets in all", port_failures));
    if (apb_port_failures > 1)
      fail($sformatf("apb_pready stayed high in %0d APB resets in all", apb_port_failures));
    if (errors == 0 && expected_total() != 0)
      fail($sformatf("%0d pushed packets never dispatched", expected_total()));
    $display("run %s: %0d packets dispatched, %0d completions, %0d errors", test, dispatched_total,
             completed_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
