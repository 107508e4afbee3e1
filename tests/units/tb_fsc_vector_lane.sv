module tb_fsc_vector_lane;

  localparam int MAX_VECTORS = 1048576;
  localparam int WORDS = 5;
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

  task automatic check(input int index);
    logic [3:0]  op;
    logic [15:0] expected;
    op = vectors[index * WORDS][3:0];
    expected = vectors[index * WORDS + 4];
    applied[op]++;
    if (result !== expected) begin
      failed[op]++;
      errors++;
      if (errors <= 20) begin
        $display("mismatch vector %0d: vop %0d a %04h b %04h c %04h result %04h expected %04h", index, op,
                 vectors[index * WORDS + 1], vectors[index * WORDS + 2], vectors[index * WORDS + 3], result, expected);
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

    errors = 0;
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
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d vectors from %s", errors, count, path);
    end
    $display("PASS: %0d vectors from %s", count, path);
    $finish;
  end

endmodule
