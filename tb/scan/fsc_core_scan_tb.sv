`timescale 1ns/1ps

module fsc_core_scan_tb;

  localparam int CHAINS = 4;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift at 100 MHz
  always #5 clk = ~clk;

  fsc_core u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .disp_valid     (1'b0),
    .disp_ready     (),
    .disp_data      ('0),
    .texreq_valid   (),
    .texreq_ready   (1'b0),
    .texreq_data    (),
    .texret_valid   (1'b0),
    .texret_ready   (),
    .texret_data    ('0),
    .color_valid    (),
    .color_ready    (1'b0),
    .color_data     (),
    .pload_valid    (1'b0),
    .pload_ready    (),
    .pload_data     ('0),
    .ctl_window     ('0),
    .ctl_status_clr ('0),
    .sts_word       (),
    .sts_issue      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_chains #(.CHAINS(CHAINS)) u_chains (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
