module fsc_vector_lane (
  input  logic        clk,
  input  logic [3:0]  vop,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  output logic [15:0] result
);

  // overflow beside the result, kept for the sticky flag of revision B0
  (* keep *) logic result_overflow;

  localparam logic [3:0] VOP_MAD = 4'd1;
  localparam logic [3:0] VOP_MUL = 4'd2;
  localparam logic [3:0] VOP_ADD = 4'd3;
  localparam logic [3:0] VOP_MIN = 4'd4;
  localparam logic [3:0] VOP_MAX = 4'd5;
  localparam logic [3:0] VOP_SLT = 4'd6;
  localparam logic [3:0] VOP_SGE = 4'd7;
  localparam logic [3:0] VOP_SEQ = 4'd8;
  localparam logic [3:0] VOP_SNE = 4'd9;
  localparam logic [3:0] VOP_MOV = 4'd10;
  localparam logic [3:0] VOP_SEL = 4'd11;

  localparam logic [15:0] ONE = 16'h3C00;
  localparam logic [15:0] QUIET_NAN = 16'h7E00;

  // multiply-add
  logic [15:0] mad_result;
  logic        mad_overflowed;
  logic        use_mad;

  assign use_mad = vop == VOP_MAD || vop == VOP_MUL || vop == VOP_ADD;

  fsc_fp16_mad u_mad (
    .clk(clk),
    .use_add(vop == VOP_ADD),
    .use_mul(vop == VOP_MUL),
    .from_integer(1'b0),
    .a(a),
    .b(b),
    .c(c),
    .rounded(mad_result),
    .overflowed(mad_overflowed)
  );

  // subnormal inputs read as zero of their sign
  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic [15:0] flushed_a;
  logic [15:0] flushed_b;

  assign zero_a = a[14:10] == 5'd0;
  assign zero_b = b[14:10] == 5'd0;
  assign nan_a = a[14:10] == 5'h1F && a[9:0] != 10'd0;
  assign nan_b = b[14:10] == 5'h1F && b[9:0] != 10'd0;
  assign flushed_a = zero_a ? {a[15], 15'd0} : a;
  assign flushed_b = zero_b ? {b[15], 15'd0} : b;

  // order from the magnitudes, which compare the same raw or flushed unless
  // both are zero or subnormal
  logic zeros;
  logic magnitude_less;
  logic magnitude_equal;
  logic magnitude_greater;
  logic below;
  logic less;
  logic same;
  logic unordered;

  assign zeros = zero_a & zero_b;
  assign magnitude_less = a[14:0] < b[14:0] && !zeros;
  assign magnitude_equal = a[14:0] == b[14:0] || zeros;
  assign magnitude_greater = !magnitude_less && !magnitude_equal;
  assign unordered = nan_a | nan_b;

  // min and max order -0 below +0, the compares see them equal
  always_comb begin
    case ({a[15], b[15]})
      2'b00: begin
        below = magnitude_less;
        less = magnitude_less;
      end
      2'b01: begin
        below = 1'b0;
        less = 1'b0;
      end
      2'b10: begin
        below = 1'b1;
        less = !zeros;
      end
      default: begin
        below = magnitude_greater;
        less = magnitude_greater;
      end
    endcase
  end

  assign same = magnitude_equal && (a[15] == b[15] || zeros);

  // selected condition reads -0 and subnormals as zero
  logic select_b;

  assign select_b = ~nan_a & (~a[15] | zero_a);

  // simple operations
  logic [15:0] simple_result;

  always_comb begin
    simple_result = 16'h0000;
    case (vop)
      VOP_MIN: begin
        if (nan_a && nan_b) begin
          simple_result = QUIET_NAN;
        end else if (nan_a) begin
          simple_result = flushed_b;
        end else if (nan_b || below) begin
          simple_result = flushed_a;
        end else begin
          simple_result = flushed_b;
        end
      end
      VOP_MAX: begin
        if (nan_a && nan_b) begin
          simple_result = QUIET_NAN;
        end else if (nan_a) begin
          simple_result = flushed_b;
        end else if (nan_b || !below) begin
          simple_result = flushed_a;
        end else begin
          simple_result = flushed_b;
        end
      end
      VOP_SLT: simple_result = ~unordered & less ? ONE : 16'h0000;
      VOP_SGE: simple_result = ~unordered & ~less ? ONE : 16'h0000;
      VOP_SEQ: simple_result = ~unordered & same ? ONE : 16'h0000;
      VOP_SNE: simple_result = unordered | ~same ? ONE : 16'h0000;
      VOP_MOV: simple_result = a;
      VOP_SEL: simple_result = select_b ? b : c;
      default: simple_result = 16'h0000;
    endcase
  end

  // simple results wait for the multiply-add
  logic [15:0] simple_q1;
  logic [15:0] simple_q2;
  logic [15:0] simple_q3;
  logic        use_mad_q1;
  logic        use_mad_q2;
  logic        use_mad_q3;

  always_ff @(posedge clk) begin
    simple_q1 <= simple_result;
    simple_q2 <= simple_q1;
    simple_q3 <= simple_q2;
    use_mad_q1 <= use_mad;
    use_mad_q2 <= use_mad_q1;
    use_mad_q3 <= use_mad_q2;
  end

  always_ff @(posedge clk) begin
    result <= use_mad_q3 ? mad_result : simple_q3;
    result_overflow <= use_mad_q3 & mad_overflowed;
  end

endmodule
