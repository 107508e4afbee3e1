`timescale 1ns/1ps

module fsc_top_xcheck_tb;

  import xcheck_tally::*;

  localparam int RESET_CYCLES = 8;
  localparam int PRESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 1200;
  localparam int PREADY_TIMEOUT = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int cycle = 0;
  int pclk_cycle = 0;
  bit checking = 1'b0;
  bit pclk_checking = 1'b0;
  int reads = 0;
  int reads_done = 0;
  bit reads_ended = 1'b0;

  logic [11:0] addresses [] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h014,
                                12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
                                12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C};

  logic         texret_credit;
  logic         texreq_valid;
  logic [79:0]  texreq_data;
  logic         disp_ready;
  logic         pload_ready;
  logic         color_valid;
  logic [95:0]  color_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [32:0]  scan_out;

  always #0.5 clk = ~clk;

  // pclk at 100 MHz, its edges apart from those of clk
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // every input known, the south edge idle
  fsc_top u_dut (
    .texret_valid  (1'b0),
    .texret_data   ('0),
    .texret_credit (texret_credit),
    .texreq_valid  (texreq_valid),
    .texreq_ready  (1'b0),
    .texreq_data   (texreq_data),
    .disp_valid    (1'b0),
    .disp_ready    (disp_ready),
    .disp_data     ('0),
    .pload_valid   (1'b0),
    .pload_ready   (pload_ready),
    .pload_data    ('0),
    .color_valid   (color_valid),
    .color_ready   (1'b0),
    .color_data    (color_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // the shortest pulses of both resets, from the start
  initial begin
    reset_and_open(clk, rst_n, checking, RESET_CYCLES, SETTLE_CYCLES, CHECK_CYCLES);
    wait (reads_ended);
    checking = 1'b0;
    pclk_checking = 1'b0;
    report();
    $display("x-check apb reads: %0d of %0d ended with pready", reads_done, reads);
    $finish;
  end

  initial begin
    repeat (PRESET_CYCLES) @(posedge pclk);
    #2.5 presetn = 1'b1;
    repeat (2) @(posedge pclk);
    pclk_checking = 1'b1;
  end

  // reads of the identity, configuration, cluster and every core's status and issue snapshot
  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(posedge pclk);
    #2.5;
    apb_paddr = address;
    apb_psel = 1'b1;
    reads++;
    @(posedge pclk);
    #2.5 apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < PREADY_TIMEOUT);
    if (apb_pready === 1'b1) reads_done++;
    #2.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    wait (checking);
    foreach (addresses[index]) apb_read(addresses[index]);
    reads_ended = 1'b1;
  end

  always @(posedge clk) cycle++;
  always @(posedge pclk) pclk_cycle++;

  // outputs change behind the rising edge of their clock and are sampled at the falling one
  always @(negedge clk) begin
    if (checking) begin
      sample("texret_credit", texret_credit, 1, cycle);
      sample("texreq_valid", texreq_valid, 1, cycle);
      sample("disp_ready", disp_ready, 1, cycle);
      sample("pload_ready", pload_ready, 1, cycle);
      sample("color_valid", color_valid, 1, cycle);
      sample_when("texreq_data", texreq_valid, texreq_data, 80, cycle);
      sample_when("color_data", color_valid, color_data, 96, cycle);
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      sample("apb_pready", apb_pready, 1, pclk_cycle);
      sample("apb_pslverr", apb_pslverr, 1, pclk_cycle);
      sample_when("apb_prdata", apb_pready, apb_prdata, 32, pclk_cycle);
    end
  end

endmodule
