`timescale 1ns/1ps

module fsc_core_reset_tb;

  localparam int LINK_ENTRIES = 2;
  localparam int WATCH_CYCLES = 40;
  localparam logic [95:0] COLOR = 96'h1100_3005_c100_4680_4480_4100;
  localparam logic [127:0] FRAGMENT = 128'h0000_3005_3800_4000_be00_4200_4000_3c00;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int unsigned cycle = 0;
  int errors = 0;
  int reset_cycles;

  logic         disp_valid = 1'b0;
  logic [127:0] disp_data = '0;
  logic         pload_valid = 1'b0;
  logic [73:0]  pload_data = '0;
  logic         color_ready = 1'b0;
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

  fsc_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_data      (disp_data),
    .texreq_valid   (texreq_valid),
    .texreq_ready   (1'b0),
    .texreq_data    (texreq_data),
    .texret_valid   (1'b0),
    .texret_ready   (texret_ready),
    .texret_data    ('0),
    .color_valid    (color_valid),
    .color_ready    (color_ready),
    .color_data     (color_data),
    .pload_valid    (pload_valid),
    .pload_ready    (pload_ready),
    .pload_data     (pload_data),
    .ctl_window     (4'd4),
    .ctl_status_clr ('0),
    .sts_word       (sts_word),
    .sts_issue      (sts_issue),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d reset of %0d cycles: %s", cycle, reset_cycles, message);
  endtask

  // two instructions at address 0: r2 = r0 * r1.x + r1.y, then EMIT r2 with target 0x11
  logic [73:0] program_beats [4] = '{74'h0_e108_aa04_0002_7200, 74'h1_0000_0000_0000_6661,
                                     74'h2_0001_c800_e400_7202, 74'h3_0000_0001_1800_6660};

  int disp_grants;
  int pload_grants;
  int texret_grants;
  int issues;
  int colors;

  // grants, issues and colors, each counted from the release of rst_n
  always @(negedge clk) begin
    if (!rst_n) begin
      disp_grants = 0;
      pload_grants = 0;
      texret_grants = 0;
      issues = 0;
      colors = 0;
    end else begin
      if (disp_ready === 1'b1) disp_grants++;
      if (pload_ready === 1'b1) pload_grants++;
      if (texret_ready === 1'b1) texret_grants++;
      if (sts_issue === 1'b1) issues++;
      if (texreq_valid !== 1'b0) fail("texture request with no fragment");
      if (color_valid === 1'b1) begin
        colors++;
        if (color_data !== COLOR) fail($sformatf("color %024h, expected %024h", color_data, COLOR));
      end
      if ($isunknown({disp_ready, pload_ready, texret_ready, texreq_valid, color_valid, sts_issue, sts_word})) fail("unknown output");
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // outputs at rest from the first cycle after rst_n, and the grants of every link
  task automatic check_quiet(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (sts_issue !== 1'b0) fail($sformatf("sts_issue %b in cycle %0d after rst_n", sts_issue, k + 1));
      if (sts_word !== 16'd0) fail($sformatf("sts_word %04h in cycle %0d after rst_n", sts_word, k + 1));
      if (color_valid !== 1'b0) fail($sformatf("color_valid %b in cycle %0d after rst_n", color_valid, k + 1));
    end
    if (disp_grants != LINK_ENTRIES || pload_grants != LINK_ENTRIES || texret_grants != LINK_ENTRIES) begin
      fail($sformatf("grants after rst_n: disp %0d pload %0d texret %0d", disp_grants, pload_grants, texret_grants));
    end
  endtask

  task automatic send_program();
    foreach (program_beats[i]) begin
      while (pload_grants == 0) @(negedge clk);
      pload_valid = 1'b1;
      pload_data = program_beats[i];
      pload_grants--;
      @(negedge clk);
      pload_valid = 1'b0;
    end
    wait_cycles(20);
  endtask

  // one fragment right after the reset, its two issues and its color
  task automatic send_fragment();
    while (disp_grants == 0) @(negedge clk);
    disp_valid = 1'b1;
    disp_data = FRAGMENT;
    disp_grants--;
    @(negedge clk);
    disp_valid = 1'b0;
    color_ready = 1'b1;
    @(negedge clk);
    color_ready = 1'b0;
    for (int k = 0; k < 200 && colors == 0; k++) @(negedge clk);
    wait_cycles(20);
    if (issues != 2 || colors != 1) fail($sformatf("%0d issues and %0d colors for one fragment", issues, colors));
    if (sts_word[2:0] !== 3'd0 || sts_word[15] !== 1'b0) fail($sformatf("sts_word %04h after the fragment", sts_word));
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;

    // the first reset starts from whatever the simulator put in the registers, and the program stays
    // in the program RAM through the later ones
    for (int pass = 0; pass < 3; pass++) begin
      rst_n = 1'b0;
      wait_cycles(reset_cycles);
      rst_n = 1'b1;
      check_quiet(WATCH_CYCLES);
      if (pass == 0) send_program();
      send_fragment();
    end

    if (cycle > 5000) fail("run too long");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
