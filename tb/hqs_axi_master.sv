`timescale 1ns/1ps

module hqs_axi_master
  import hqs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [7:0]   axi_awid,
  output logic [15:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [7:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  localparam int AW_DEPTH = 64;
  localparam int W_DEPTH = 256;

  localparam int RESP_WAITING = -1;
  localparam int RESP_LOST = -2;
  localparam int RESP_ANY = -1;

  // ADDRESS QUEUE
  logic [7:0]  aw_id [AW_DEPTH];
  logic [15:0] aw_addr [AW_DEPTH];
  logic [7:0]  aw_len [AW_DEPTH];
  logic [2:0]  aw_size [AW_DEPTH];
  logic [1:0]  aw_burst [AW_DEPTH];
  int          aw_gap [AW_DEPTH];
  int          aw_read;
  int          aw_write;
  int          aw_idle;

  // DATA QUEUE
  logic [255:0] w_data [W_DEPTH];
  logic [31:0]  w_strb [W_DEPTH];
  bit           w_last [W_DEPTH];
  bit           w_end [W_DEPTH];
  int           w_gap [W_DEPTH];
  int           w_ticket [W_DEPTH];
  int           w_read;
  int           w_write;
  int           w_idle;

  // RESPONSES, in address order
  logic [7:0] b_id [AW_DEPTH];
  int         b_expect [AW_DEPTH];
  int         b_ticket [AW_DEPTH];
  bit         b_pending [AW_DEPTH];
  int         b_read;
  int         b_write;

  int     result [TICKETS];
  longint last_beat_cycle [TICKETS];

  // staged beats of the next burst
  logic [255:0] stage_data [8];
  logic [31:0]  stage_strb [8];
  bit           stage_end [8];
  bit           stage_last [8];
  bit           stage_own_last;               // wlast from stage_last, not from the final beat
  int           stage_count;

  int bready_percent;
  bit hold_in_reset;
  bit log_pushes;
  bit junk;                                   // valids were held through reset with no burst behind them

  initial begin
    aw_read = 0;
    aw_write = 0;
    aw_idle = 0;
    w_read = 0;
    w_write = 0;
    w_idle = 0;
    b_read = 0;
    b_write = 0;
    stage_count = 0;
    stage_own_last = 0;
    bready_percent = 100;
    hold_in_reset = 0;
    log_pushes = 1;
    junk = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_awid = 0;
    axi_awaddr = 0;
    axi_awlen = 0;
    axi_awsize = 0;
    axi_awburst = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wlast = 0;
  end

  // TASKS
  task automatic beat(input logic [255:0] data, input logic [31:0] strobe, input bit packet_end);
    stage_data[stage_count] = data;
    stage_strb[stage_count] = strobe;
    stage_end[stage_count] = packet_end;
    stage_last[stage_count] = 0;
    stage_count++;
  endtask

  // a beat whose wlast is given, for bursts that end early or late
  task automatic beat_last(input logic [255:0] data, input logic [31:0] strobe, input bit last);
    beat(data, strobe, 0);
    stage_last[stage_count - 1] = last;
    stage_own_last = 1;
  endtask

  // Queues one burst made of the staged beats. expect_resp is OKAY, SLVERR or RESP_ANY.
  task automatic burst(input logic [7:0] id, input logic [15:0] addr, input int length, input int size,
                       input int kind, input int expect_resp, input bit pending, input int address_gap,
                       input int data_gap, output int ticket);
    int index;
    while (aw_write - aw_read >= AW_DEPTH - 1 || w_write - w_read + stage_count >= W_DEPTH - 1 ||
           b_write - b_read >= AW_DEPTH - 1)
      @(posedge clk);
    ticket = new_ticket();
    result[ticket % TICKETS] = RESP_WAITING;
    last_beat_cycle[ticket % TICKETS] = -1;
    for (int i = 0; i < stage_count; i++) begin
      index = (w_write + i) % W_DEPTH;
      w_data[index] = stage_data[i];
      w_strb[index] = stage_strb[i];
      w_last[index] = stage_own_last ? stage_last[i] : (i == stage_count - 1);
      w_end[index] = stage_end[i];
      w_gap[index] = (i == 0) ? data_gap : 0;
      w_ticket[index] = ticket;
    end
    index = aw_write % AW_DEPTH;
    aw_id[index] = id;
    aw_addr[index] = addr;
    aw_len[index] = 8'(length);
    aw_size[index] = 3'(size);
    aw_burst[index] = 2'(kind);
    aw_gap[index] = address_gap;
    index = b_write % AW_DEPTH;
    b_id[index] = id;
    b_expect[index] = expect_resp;
    b_ticket[index] = ticket;
    b_pending[index] = pending;
    w_write += stage_count;
    aw_write++;
    b_write++;
    stage_count = 0;
    stage_own_last = 0;
  endtask

  task automatic wait_response(input int ticket, output int resp);
    while (result[ticket % TICKETS] == RESP_WAITING)
      @(posedge clk);
    resp = result[ticket % TICKETS];
  endtask

  function automatic bit idle();
    return aw_read == aw_write && w_read == w_write && b_read == b_write && !axi_awvalid && !axi_wvalid;
  endfunction

  task automatic wait_idle();
    while (!idle())
      @(posedge clk);
  endtask

  // CHANNELS
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = b_read; i != b_write; i++)
        result[b_ticket[i % AW_DEPTH] % TICKETS] = RESP_LOST;
      aw_read = aw_write;
      w_read = w_write;
      b_read = b_write;
      aw_idle = 0;
      w_idle = 0;
      axi_awvalid <= hold_in_reset;
      axi_wvalid <= hold_in_reset;
      axi_awaddr <= 16'h8000;
      axi_wstrb <= 32'h0;
      axi_bready <= 1;
      junk = hold_in_reset;
    end else begin
      if (axi_awvalid && axi_awready && !junk)
        aw_read++;
      if (junk || !axi_awvalid || axi_awready) begin
        axi_awvalid <= 0;
        if (aw_read != aw_write) begin
          if (aw_idle < aw_gap[aw_read % AW_DEPTH]) begin
            aw_idle++;
          end else begin
            aw_idle = 0;
            axi_awvalid <= 1;
            axi_awid <= aw_id[aw_read % AW_DEPTH];
            axi_awaddr <= aw_addr[aw_read % AW_DEPTH];
            axi_awlen <= aw_len[aw_read % AW_DEPTH];
            axi_awsize <= aw_size[aw_read % AW_DEPTH];
            axi_awburst <= aw_burst[aw_read % AW_DEPTH];
          end
        end
      end

      if (axi_wvalid && axi_wready && !junk) begin
        if (w_end[w_read % W_DEPTH] && log_pushes)
          log_push();
        if (w_last[w_read % W_DEPTH])
          last_beat_cycle[w_ticket[w_read % W_DEPTH] % TICKETS] = cycle;
        w_read++;
      end
      if (junk || !axi_wvalid || axi_wready) begin
        axi_wvalid <= 0;
        if (w_read != w_write) begin
          if (w_idle < w_gap[w_read % W_DEPTH]) begin
            w_idle++;
          end else begin
            w_idle = 0;
            axi_wvalid <= 1;
            axi_wdata <= w_data[w_read % W_DEPTH];
            axi_wstrb <= w_strb[w_read % W_DEPTH];
            axi_wlast <= w_last[w_read % W_DEPTH];
          end
        end
      end

      if (axi_bvalid && axi_bready) begin
        if (b_read == b_write) begin
          fail($sformatf("AXI response with bid %h and no burst outstanding", axi_bid));
        end else begin
          int index;
          index = b_read % AW_DEPTH;
          if (axi_bid !== b_id[index])
            fail($sformatf("AXI bid %h, expected %h (responses out of order)", axi_bid, b_id[index]));
          if (b_expect[index] != RESP_ANY && int'(axi_bresp) != b_expect[index])
            fail($sformatf("AXI burst %0d (id %h) got bresp %0d, expected %0d", b_ticket[index], b_id[index],
                           axi_bresp, b_expect[index]));
          if (axi_bresp != 2'd0 && axi_bresp != 2'd2)
            fail($sformatf("AXI bresp %0d is neither OKAY nor SLVERR", axi_bresp));
          result[b_ticket[index] % TICKETS] = int'(axi_bresp);
          if (b_pending[index])
            resolve_ticket(b_ticket[index], axi_bresp == 2'd0);
          b_read++;
        end
      end
      axi_bready <= ($urandom_range(0, 99) < bready_percent);
      junk = 0;
    end
  end

endmodule
