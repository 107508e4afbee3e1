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
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith/vector_lane.txt";
    end
    for (int i = 0; i < MAX_VECTORS * WORDS; i++) begin
      vectors[i] = 16'hFFFF;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count * WORDS] != 16'hFFFF) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    if (vectors[count * WORDS - 1] === 16'hFFFF) begin
      $fatal(1, "last vector of %s is incomplete", path);
    end
    for (int i = 0; i < count; i++) begin
      if (vectors[i * WORDS + 5] > 16'd1) begin
        $fatal(1, "vector %0d of %s has no overflow bit in its last field", i, path);
      end
    end
    if (count + DIRECTED > MAX_VECTORS) begin
      $fatal(1, "%s holds more vectors than the bench", path);
    end
    for (int i = 0; i < DIRECTED; i++) begin
      for (int field = 0; field < WORDS; field++) begin
        vectors[(count + i) * WORDS + field] = directed[i][field];
      end
    end
    count += DIRECTED;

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

    for (int op = 0; op < 16; op++) begin
      if (applied[op] > 0) begin
        $display("vop %0d: %0d vectors, %0d mismatches", op, applied[op], failed[op]);
      end
    end
    $display("overflow set in %0d vectors", overflows);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d vectors from %s and directed", errors, count, path);
    end
    $display("PASS: %0d vectors from %s and directed", count, path);
    $finish;
  end

endmodule
