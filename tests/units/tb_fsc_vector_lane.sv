module tb_fsc_vector_lane;

  localparam int MAX_VECTORS = 1048576;
  localparam int WORDS = 6;
  localparam int DIRECTED = 12;
  localparam int LATENCY = 4;

  logic        clk;
  logic [3:0]  vop;
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] c;
  logic [15:0] result;

  logic [15:0] vectors [MAX_VECTORS * WORDS];
  string       path;
  int          count;
  int          errors;
  int          applied [16];
  int          failed [16];
  int          overflows;

  // vop a b c result overflow: one infinity with and without an overflow
  logic [15:0] directed [DIRECTED][WORDS] = '{
    '{16'd2, 16'h7BFF, 16'h4000, 16'h0000, 16'h7C00, 16'd1},  // 65504 x 2
    '{16'd2, 16'hFBFF, 16'h4000, 16'h0000, 16'hFC00, 16'd1},
    '{16'd2, 16'h7C00, 16'h3C00, 16'h0000, 16'h7C00, 16'd0},  // inf x 1
    '{16'd2, 16'h7BFF, 16'h4000, 16'h7C00, 16'h7C00, 16'd1},  // c is no operand of MUL
    '{16'd3, 16'h7BFF, 16'h7BFF, 16'h0000, 16'h7C00, 16'd1},  // 65504 + 65504
    '{16'd3, 16'h7BFF, 16'h4C00, 16'h0000, 16'h7C00, 16'd1},  // 65520 rounds to 2^16
    '{16'd3, 16'h7BFF, 16'h4BFF, 16'h0000, 16'h7BFF, 16'd0},
    '{16'd3, 16'h7BFF, 16'h7C00, 16'h0000, 16'h7C00, 16'd0},
    '{16'd1, 16'h7BFF, 16'h4000, 16'hFBFF, 16'h7BFF, 16'd0},  // the product alone leaves the range
    '{16'd1, 16'h7BFF, 16'h4000, 16'h7E00, 16'h7E00, 16'd0},  // NaN operands
    '{16'd2, 16'h7E00, 16'h4000, 16'h0000, 16'h7E00, 16'd0},
    '{16'd5, 16'h7BFF, 16'h7C00, 16'h0000, 16'h7C00, 16'd0}
  };

  `include "unit_vectors.svh"

  fsc_vector_lane dut (
    .clk(clk),
    .vop(vop),
    .a(a),
    .b(b),
    .c(c),
    .result(result)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // result and the overflow register beside it, four edges after the inputs
  task automatic check(input int index);
    logic [3:0]  op;
    logic [15:0] expected;
    logic        expected_overflow;
    op = vectors[index * WORDS][3:0];
    expected = vectors[index * WORDS + 4];
    expected_overflow = vectors[index * WORDS + 5][0];
    applied[op]++;
    overflows += expected_overflow;
    if (result !== expected || dut.result_overflow !== expected_overflow) begin
      failed[op]++;
      errors++;
      if (errors <= 20) begin
        $display("mismatch vector %0d: vop %0d a %04h b %04h c %04h result %04h overflow %b expected %04h %b", index,
                 op, vectors[index * WORDS + 1], vectors[index * WORDS + 2], vectors[index * WORDS + 3], result,
                 dut.result_overflow, expected, expected_overflow);
      end
    end
  endtask

  initial begin
    read_vectors("tests/cases/arith/vector_lane.txt");

    errors = 0;
    overflows = 0;
    vop = 4'd0;
    a = 16'h0000;
    b = 16'h0000;
    c = 16'h0000;
    for (int i = 0; i < count + LATENCY; i++) begin
      @(negedge clk);
      if (i >= LATENCY) begin
        check(i - LATENCY);
      end
      if (i < count) begin
        vop = vectors[i * WORDS][3:0];
        a = vectors[i * WORDS + 1];
        b = vectors[i * WORDS + 2];
        c = vectors[i * WORDS + 3];
      end
    end

    report_operations("vop");
    finish_vectors();
  end

endmodule
