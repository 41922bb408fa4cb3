`timescale 1ns/1ps
module hqs_scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MOST = 4096;                 // longest shift window kept
  localparam real HALF_NS = 5.0;              // 100 MHz shift clock

  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  bit chain_on_pclk [CHAINS];

  `include "chains.svh"

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        axi_awready;
  logic        axi_wready;
  logic [7:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        dsp_valid;
  logic [511:0] dsp_data;
  logic [5:0]  dsp_queue;
  logic [63:0] dsp_owner;
  logic [8:0]  dsp_tag;
  logic        cpl_ready;

  // The resets stay released: in test mode the core reset follows the pin, and shift ignores it.
  hqs dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .axi_awid    (8'd0),
    .axi_awaddr  (16'd0),
    .axi_awlen   (8'd0),
    .axi_awsize  (3'd0),
    .axi_awburst (2'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (256'd0),
    .axi_wstrb   (32'd0),
    .axi_wlast   (1'b0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .dsp_valid   (dsp_valid),
    .dsp_ready   (1'b0),
    .dsp_data    (dsp_data),
    .dsp_queue   (dsp_queue),
    .dsp_owner   (dsp_owner),
    .dsp_tag     (dsp_tag),
    .cpl_valid   (1'b0),
    .cpl_ready   (cpl_ready),
    .cpl_data    (32'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // scan_in changes and scan_out is sampled half a period after the rising edge, while the clock is low.
  logic [15:0] sampled;

  task shift(input bit on_pclk, input logic [15:0] data);
    scan_in = data;
    #(HALF_NS);
    if (on_pclk)
      pclk = 1'b1;
    else
      clk = 1'b1;
    #(HALF_NS);
    pclk = 1'b0;
    clk = 1'b0;
    sampled = scan_out;
  endtask

  // ONE CLOCK DOMAIN
  // Only this domain's clock runs, so a flop of the other domain inside one of its chains stops the chain.
  // Icarus mishandles variables local to automatic tasks here, so the task is static.
  bit          pattern [CHAINS][MOST];
  logic [15:0] seen [MOST];
  logic [15:0] data;
  int          longest;
  int          window;
  int          measured;
  int          measured_inverts;
  string       found;
  int          compared;
  int          mismatched;
  bit          pass;
  int          failures = 0;
  int          seed = 1;

  task check_domain(input bit on_pclk);
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (chain_on_pclk[c] == on_pclk && chain_length[c] > longest)
        longest = chain_length[c];
    window = longest + MARGIN;
    if (window > MOST) begin
      $display("scan: chains of %0d flops exceed the testbench's window", longest);
      failures++;
      return;
    end

    // pseudo-random bits for the longest chain and the margin
    for (int t = 0; t < window; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c][t] = 1'($random(seed));
        data[c] = pattern[c][t];
      end
      shift(on_pclk, data);
      seen[t] = sampled;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (chain_on_pclk[c] == on_pclk) begin

        // every bit after the chain's listed length, with its listed inversion
        compared = 0;
        mismatched = 0;
        for (int t = chain_length[c] - 1; t < window; t++) begin
          compared++;
          if (seen[t][c] !== (pattern[c][t - chain_length[c] + 1] ^ chain_inverts[c]))
            mismatched++;
        end
        pass = mismatched == 0;
        if (pass) begin
          measured = chain_length[c];
          measured_inverts = chain_inverts[c];
        end else begin
          failures++;
          find_chain(c);
        end
        if (measured < 0)
          found = "none";
        else
          found = $sformatf("%0d, inversion %0d", measured, measured_inverts);
        $display("scan: chain %2d on %0s: length %0s (listed %0d, inversion %0d), %0d bits compared, %0d wrong: %0s",
                 c, on_pclk ? "pclk" : "clk", found, chain_length[c], chain_inverts[c], compared, mismatched,
                 pass ? "pass" : "FAIL");
      end
    end
  endtask

  // The shortest length and its inversion that explain every bit seen after it, or -1
  task find_chain(input int c);
    measured = -1;
    measured_inverts = -1;
    for (int candidate = 1; candidate + 32 <= window && measured < 0; candidate++) begin
      for (int inverts = 0; inverts < 2 && measured < 0; inverts++) begin
        pass = 1;
        for (int t = candidate - 1; t < window && pass; t++)
          if (seen[t][c] !== (pattern[c][t - candidate + 1] ^ 1'(inverts)))
            pass = 0;
        if (pass) begin
          measured = candidate;
          measured_inverts = inverts;
        end
      end
    end
    pass = 0;
  endtask

  initial begin
    #(HALF_NS);
    check_domain(1'b0);
    check_domain(1'b1);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
