`timescale 1ns/1ps

module fsc_core_idle_tb;

  localparam int SHIFT_CYCLES = 2048;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  string vcd_file;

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

  task automatic clear_srams();
    for (int word = 0; word < 128; word++) begin
      u_dut.\u_bank0.u_macro .memory[word] = '0;
      u_dut.\u_bank1.u_macro .memory[word] = '0;
      u_dut.\u_bank2.u_macro .memory[word] = '0;
      u_dut.\u_bank3.u_macro .memory[word] = '0;
    end
    for (int word = 0; word < 64; word++) begin
      u_dut.\u_uniform_ram.u_macro .memory[word] = '0;
    end
    for (int word = 0; word < 256; word++) begin
      u_dut.\u_program_ram.u_macro .memory[word] = '0;
    end
    u_dut.\u_bank0.u_macro .rdata_out = '0;
    u_dut.\u_bank1.u_macro .rdata_out = '0;
    u_dut.\u_bank2.u_macro .rdata_out = '0;
    u_dut.\u_bank3.u_macro .rdata_out = '0;
    u_dut.\u_uniform_ram.u_macro .rdata_out = '0;
    u_dut.\u_program_ram.u_macro .rd_out = '0;
  endtask

  // no valid on any link, every receiver ready
  fsc_core u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (1'b0),
    .disp_ready     (disp_ready),
    .disp_data      ('0),
    .texreq_valid   (texreq_valid),
    .texreq_ready   (1'b1),
    .texreq_data    (texreq_data),
    .texret_valid   (1'b0),
    .texret_ready   (texret_ready),
    .texret_data    ('0),
    .color_valid    (color_valid),
    .color_ready    (1'b1),
    .color_data     (color_data),
    .pload_valid    (1'b0),
    .pload_ready    (pload_ready),
    .pload_data     ('0),
    .ctl_window     (4'd0),
    .ctl_status_clr ('0),
    .sts_word       (sts_word),
    .sts_issue      (sts_issue),
    .scan_en        (scan_en),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // The dump opens and closes on a falling clock edge, so that its first and last times are exactly
  // IDLE_CYCLES periods apart, which the power tool takes as the window.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("IDLE ERROR no +vcd=FILE given");
      $finish;
    end

    // Zeros shifted through every chain, and SRAMs cleared after the shift that reads and writes them
    // at random, leave no register unknown. An unknown value would spread through the free-running
    // data path, and the power tool counts a change from it as half a transition.
    repeat (SHIFT_CYCLES) @(posedge clk);
    clear_srams();
    scan_en <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);

    $dumpfile(vcd_file);
    $dumpvars(0, u_dut);
    repeat (IDLE_CYCLES) @(negedge clk);

    if (^{disp_ready, texreq_valid, texret_ready, color_valid, pload_ready, sts_word, sts_issue} === 1'bx) begin
      $display("IDLE ERROR a control output is unknown after reset");
    end else if (texreq_valid || color_valid) begin
      $display("IDLE ERROR the core sends with no fragment dispatched");
    end else begin
      $display("IDLE window %0d cycles from cycle %0d after reset release", IDLE_CYCLES, SETTLE_CYCLES);
    end
    $finish;
  end

endmodule
