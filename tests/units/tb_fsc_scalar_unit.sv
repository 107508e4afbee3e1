module tb_fsc_scalar_unit;

  localparam int MAX_VECTORS = 1048576;
  localparam int WORDS = 10;
  localparam int DIRECTED = 17;
  localparam int LATENCY = 4;
  localparam logic [3:0] SOP_F2I = 4'd2;

  logic        clk;
  logic [3:0]  sop;
  logic        rnd;
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] c;
  logic [15:0] result;
  logic        result_overflow;

  logic [15:0] vectors [MAX_VECTORS * WORDS];
  string       path;
  int          count;
  int          errors;
  int          applied [16];
  int          failed [16];
  int          bits_checked;
  int          bits_failed;
  int          overflows;

  // sop rnd a b c result guard round sticky overflow: one infinity with and without an overflow
  logic [15:0] directed [DIRECTED][WORDS] = '{
    '{16'd1, 16'd0, 16'h7BFF, 16'h4000, 16'h0000, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd1},  // 65504 x 2
    '{16'd1, 16'd0, 16'h7C00, 16'h3C00, 16'h0000, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd0},  // inf x 1
    '{16'd1, 16'd1, 16'h7BFF, 16'h3C00, 16'h7BFF, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd1},  // 65504 + 65504
    '{16'd1, 16'd0, 16'h7E00, 16'h4000, 16'h7BFF, 16'h7E00, 16'd0, 16'd0, 16'd0, 16'd0},  // NaN operands
    '{16'd1, 16'd0, 16'h7BFF, 16'h4000, 16'hFE00, 16'h7E00, 16'd0, 16'd0, 16'd0, 16'd0},
    '{16'd1, 16'd0, 16'h7BFF, 16'h4000, 16'hFBFF, 16'h7BFF, 16'd0, 16'd0, 16'd0, 16'd0},
    '{16'd6, 16'd0, 16'h4C00, 16'h4000, 16'h7BFF, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd1},  // EX2(16)
    '{16'd6, 16'd1, 16'h7BFF, 16'h0000, 16'h0000, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd1},
    '{16'd6, 16'd0, 16'h7C00, 16'h7BFF, 16'h4000, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd0},  // EX2(+inf)
    '{16'd6, 16'd0, 16'h4BFF, 16'h7BFF, 16'h7BFF, 16'h7BF5, 16'd0, 16'd0, 16'd0, 16'd0},  // EX2(15.99)
    '{16'd6, 16'd0, 16'h7E00, 16'h0000, 16'h0000, 16'h7E00, 16'd0, 16'd0, 16'd0, 16'd0},
    '{16'd4, 16'd0, 16'h0000, 16'h7BFF, 16'h4000, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd0},  // RCP(0)
    '{16'd4, 16'd0, 16'h8001, 16'h0000, 16'h0000, 16'hFC00, 16'd0, 16'd0, 16'd0, 16'd0},
    '{16'd5, 16'd0, 16'h0000, 16'h0000, 16'h0000, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd0},  // RSQ(0)
    '{16'd7, 16'd0, 16'h0000, 16'h0000, 16'h0000, 16'hFC00, 16'd0, 16'd0, 16'd0, 16'd0},  // LG2(0)
    '{16'd7, 16'd0, 16'h7C00, 16'h0000, 16'h0000, 16'h7C00, 16'd0, 16'd0, 16'd0, 16'd0},
    '{16'd3, 16'd0, 16'h7FFF, 16'h0000, 16'h0000, 16'h7800, 16'd0, 16'd0, 16'd0, 16'd0}
  };

  `include "unit_vectors.svh"

  fsc_scalar_unit dut (
    .clk(clk),
    .sop(sop),
    .rnd(rnd),
    .a(a),
    .b(b),
    .c(c),
    .result(result),
    .result_overflow(result_overflow)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  function automatic logic [15:0] word(input int index, input int field);
    return vectors[index * WORDS + field];
  endfunction

  task automatic report_mismatch(input int index, input string what, input logic [15:0] seen, input logic [15:0] expected);
    errors++;
    if (errors <= 20) begin
      $display("mismatch vector %0d: sop %0d rnd %0d a %04h b %04h c %04h %s %04h expected %04h", index,
               word(index, 0), word(index, 1), word(index, 2), word(index, 3), word(index, 4), what, seen, expected);
    end
  endtask

  // result and the overflow register beside it, four edges after the inputs
  task automatic check_result(input int index);
    logic [3:0] op;
    op = word(index, 0)[3:0];
    applied[op]++;
    overflows += word(index, 9)[0];
    if (result !== word(index, 5)) begin
      failed[op]++;
      report_mismatch(index, "result", result, word(index, 5));
    end else if (result_overflow !== word(index, 9)[0] || dut.result_overflow !== word(index, 9)[0]) begin
      failed[op]++;
      report_mismatch(index, "overflow", 16'(result_overflow), word(index, 9));
    end
  endtask

  // final-stage convert registers, three edges after the inputs
  task automatic check_final(input int index);
    logic [3:0] seen;
    logic [3:0] expected;
    if (word(index, 0)[3:0] != SOP_F2I) begin
      return;
    end
    seen = {dut.final_rnd, dut.final_guard, dut.final_round, dut.final_sticky};
    expected = {word(index, 1)[0], word(index, 6)[0], word(index, 7)[0], word(index, 8)[0]};
    bits_checked++;
    if (seen !== expected) begin
      bits_failed++;
      failed[SOP_F2I]++;
      report_mismatch(index, "rnd/guard/round/sticky", 16'(seen), 16'(expected));
    end
  endtask

  initial begin
    read_vectors("tests/cases/arith/scalar_unit.txt");

    errors = 0;
    bits_checked = 0;
    bits_failed = 0;
    overflows = 0;
    sop = 4'd0;
    rnd = 1'b0;
    a = 16'h0000;
    b = 16'h0000;
    c = 16'h0000;
    for (int i = 0; i < count + LATENCY; i++) begin
      @(negedge clk);
      if (i >= LATENCY) begin
        check_result(i - LATENCY);
      end
      if (i >= LATENCY - 1 && i - (LATENCY - 1) < count) begin
        check_final(i - (LATENCY - 1));
      end
      if (i < count) begin
        sop = word(i, 0)[3:0];
        rnd = word(i, 1)[0];
        a = word(i, 2);
        b = word(i, 3);
        c = word(i, 4);
      end
    end

    report_operations("sop");
    $display("F2I final-stage bits: %0d vectors, %0d mismatches", bits_checked, bits_failed);
    finish_vectors();
  end

endmodule
