module fsc_leading_zeros #(
  parameter int WIDTH = 37
) (
  input  logic [WIDTH-1:0] value,
  output logic [5:0]       count
);

  // a one just below the value stops an all-zero count at WIDTH.
  logic [63:0] padded;
  logic [31:0] valid_2;
  logic [31:0] count_2;
  logic [15:0] valid_4;
  logic [1:0]  count_4 [16];
  logic [7:0]  valid_8;
  logic [2:0]  count_8 [8];
  logic [3:0]  valid_16;
  logic [3:0]  count_16 [4];
  logic        upper_valid;
  logic [4:0]  count_32 [2];

  assign padded = {value, 1'b1, (63 - WIDTH)'(0)};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      valid_2[i] = padded[2 * i + 1] | padded[2 * i];
      count_2[i] = ~padded[2 * i + 1];
    end
    for (int i = 0; i < 16; i++) begin
      valid_4[i] = valid_2[2 * i + 1] | valid_2[2 * i];
      count_4[i] = valid_2[2 * i + 1] ? {1'b0, count_2[2 * i + 1]} : {1'b1, count_2[2 * i]};
    end
    for (int i = 0; i < 8; i++) begin
      valid_8[i] = valid_4[2 * i + 1] | valid_4[2 * i];
      count_8[i] = valid_4[2 * i + 1] ? {1'b0, count_4[2 * i + 1]} : {1'b1, count_4[2 * i]};
    end
    for (int i = 0; i < 4; i++) begin
      valid_16[i] = valid_8[2 * i + 1] | valid_8[2 * i];
      count_16[i] = valid_8[2 * i + 1] ? {1'b0, count_8[2 * i + 1]} : {1'b1, count_8[2 * i]};
    end
    for (int i = 0; i < 2; i++) begin
      count_32[i] = valid_16[2 * i + 1] ? {1'b0, count_16[2 * i + 1]} : {1'b1, count_16[2 * i]};
    end
    upper_valid = valid_16[3] | valid_16[2];
    count = upper_valid ? {1'b0, count_32[1]} : {1'b1, count_32[0]};
  end

endmodule
