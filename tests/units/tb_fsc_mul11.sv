module tb_fsc_mul11;

  logic [10:0] multiplicand;
  logic [10:0] multiplier;
  logic [21:0] row_first;
  logic [21:0] row_second;
  logic [22:0] product;
  int          errors;
  int          checked;

  fsc_mul11 dut (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .row_first(row_first),
    .row_second(row_second)
  );

  assign product = {1'b0, row_first} + {1'b0, row_second};

  // every operand pair, one flat loop because nested timed loops lose their
  // counters in the simulator
  initial begin
    errors = 0;
    checked = 0;
    for (int pair = 0; pair < 2048 * 2048; pair++) begin
      multiplicand = 11'(pair >> 11);
      multiplier = 11'(pair);
      #1;
      checked++;
      if (product !== 23'(multiplicand) * 23'(multiplier)) begin
        errors++;
        if (errors <= 20) begin
          $display("mismatch %0d x %0d: product %0d", multiplicand, multiplier, product);
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d products", errors, checked);
    end
    $display("PASS: %0d products", checked);
    $finish;
  end

endmodule
