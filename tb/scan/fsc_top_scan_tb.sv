`timescale 1ns/1ps

module fsc_top_scan_tb;

  localparam int CHAINS = 33;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // both clocks shift at 100 MHz, pclk in phase with clk
  always #5 clk = ~clk;

  fsc_top u_dut (
    .texret_valid  (1'b0),
    .texret_data   ('0),
    .texret_credit (),
    .texreq_valid  (),
    .texreq_ready  (1'b0),
    .texreq_data   (),
    .disp_valid    (1'b0),
    .disp_ready    (),
    .disp_data     ('0),
    .pload_valid   (1'b0),
    .pload_ready   (),
    .pload_data    ('0),
    .color_valid   (),
    .color_ready   (1'b0),
    .color_data    (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_chains #(.CHAINS(CHAINS)) u_chains (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
