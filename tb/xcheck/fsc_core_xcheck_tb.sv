`timescale 1ns/1ps

module fsc_core_xcheck_tb;

  import xcheck_tally::*;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  bit checking = 1'b0;

  logic         disp_ready;
  logic         texreq_valid;
  logic [76:0]  texreq_data;
  logic         texret_ready;
  logic         color_valid;
  logic [95:0]  color_data;
  logic         pload_ready;
  logic [15:0]  sts_word;
  logic         sts_issue;
  logic [3:0]   scan_out;

  always #0.5 clk = ~clk;

  // every input known and idle
  fsc_core u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (1'b0),
    .disp_ready     (disp_ready),
    .disp_data      ('0),
    .texreq_valid   (texreq_valid),
    .texreq_ready   (1'b0),
    .texreq_data    (texreq_data),
    .texret_valid   (1'b0),
    .texret_ready   (texret_ready),
    .texret_data    ('0),
    .color_valid    (color_valid),
    .color_ready    (1'b0),
    .color_data     (color_data),
    .pload_valid    (1'b0),
    .pload_ready    (pload_ready),
    .pload_data     ('0),
    .ctl_window     (4'd0),
    .ctl_status_clr ('0),
    .sts_word       (sts_word),
    .sts_issue      (sts_issue),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // the shortest reset pulse, from the start
  initial begin
    reset_and_open(clk, rst_n, checking, RESET_CYCLES, SETTLE_CYCLES, CHECK_CYCLES);
    checking = 1'b0;
    report();
    $finish;
  end

  always @(posedge clk) cycle++;

  // outputs change behind the rising edge and are sampled at the falling one
  always @(negedge clk) begin
    if (checking) begin
      sample("disp_ready", disp_ready, 1, cycle);
      sample("texreq_valid", texreq_valid, 1, cycle);
      sample("texret_ready", texret_ready, 1, cycle);
      sample("color_valid", color_valid, 1, cycle);
      sample("pload_ready", pload_ready, 1, cycle);
      sample("sts_word", sts_word, 16, cycle);
      sample("sts_issue", sts_issue, 1, cycle);
      sample_when("texreq_data", texreq_valid, texreq_data, 77, cycle);
      sample_when("color_data", color_valid, color_data, 96, cycle);
    end
  end

endmodule
