module fsc_scalar_unit (
  input  logic        clk,
  input  logic [3:0]  sop,
  input  logic        rnd,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  output logic [15:0] result,
  output logic        result_overflow
);

  localparam logic [3:0] SOP_MAD = 4'd1;
  localparam logic [3:0] SOP_F2I = 4'd2;
  localparam logic [3:0] SOP_I2F = 4'd3;
  localparam logic [3:0] SOP_RCP = 4'd4;
  localparam logic [3:0] SOP_RSQ = 4'd5;
  localparam logic [3:0] SOP_EX2 = 4'd6;
  localparam logic [3:0] SOP_LG2 = 4'd7;
  localparam logic [3:0] SOP_MOV = 4'd8;

  localparam logic [2:0] TABLE_RCP = 3'd0;
  localparam logic [2:0] TABLE_RSQ_EVEN = 3'd1;
  localparam logic [2:0] TABLE_RSQ_ODD = 3'd2;
  localparam logic [2:0] TABLE_EX2 = 3'd3;
  localparam logic [2:0] TABLE_LG2 = 3'd4;

  localparam logic [15:0] ONE = 16'h3C00;
  localparam logic [15:0] QUIET_NAN = 16'h7E00;
  localparam logic [14:0] INFINITY = 15'h7C00;

  // result sources, one-hot
  localparam int SOURCE_MAD = 0;
  localparam int SOURCE_F2I = 1;
  localparam int SOURCE_TABLE = 2;
  localparam int SOURCE_LG2 = 3;
  localparam int SOURCE_FIXED = 4;

  // operand fields
  logic       sign;
  logic [4:0] exponent;
  logic [9:0] fraction;
  logic       zero;
  logic       inf;
  logic       nan;

  assign sign = a[15];
  assign exponent = a[14:10];
  assign fraction = a[9:0];
  assign zero = exponent == 5'd0;
  assign inf = exponent == 5'h1F && fraction == 10'd0;
  assign nan = exponent == 5'h1F && fraction != 10'd0;

  // multiply-add and integer to float
  logic [15:0] mad_result;
  logic        mad_overflowed;

  fsc_fp16_mad u_mad (
    .clk(clk),
    .use_add(1'b0),
    .use_mul(1'b0),
    .from_integer(sop == SOP_I2F),
    .a(a),
    .b(b),
    .c(c),
    .rounded(mad_result),
    .overflowed(mad_overflowed)
  );

  // stage 1: float to integer, magnitude with guard, round and sticky
  logic [39:0] f2i_window;
  logic        f2i_saturate;
  logic        f2i_zero;

  assign f2i_window = {29'd0, 1'b1, fraction} << exponent;
  assign f2i_saturate = exponent >= 5'd30 && !nan;
  assign f2i_zero = zero | nan;

  logic [14:0] f2i_magnitude_q1;
  logic        f2i_guard_q1;
  logic        f2i_round_q1;
  logic        f2i_sticky_q1;
  logic        f2i_sign_q1;
  logic        f2i_saturate_q1;
  logic        f2i_zero_q1;
  logic        rnd_q1;

  always_ff @(posedge clk) begin
    f2i_magnitude_q1 <= f2i_window[39:25];
    f2i_guard_q1 <= f2i_window[24];
    f2i_round_q1 <= f2i_window[23];
    f2i_sticky_q1 <= f2i_window[22:0] != 23'd0;
    f2i_sign_q1 <= sign;
    f2i_saturate_q1 <= f2i_saturate;
    f2i_zero_q1 <= f2i_zero;
    rnd_q1 <= rnd;
  end

  // stage 2: sign and saturation
  logic [15:0] f2i_value;

  always_comb begin
    if (f2i_zero_q1) begin
      f2i_value = 16'h0000;
    end else if (f2i_saturate_q1) begin
      f2i_value = f2i_sign_q1 ? 16'h8000 : 16'h7FFF;
    end else if (f2i_sign_q1) begin
      f2i_value = -{1'b0, f2i_magnitude_q1};
    end else begin
      f2i_value = {1'b0, f2i_magnitude_q1};
    end
  end

  logic [15:0] f2i_value_q2;
  logic        f2i_guard_q2;
  logic        f2i_round_q2;
  logic        f2i_sticky_q2;
  logic        f2i_sign_q2;
  logic        rnd_q2;

  always_ff @(posedge clk) begin
    f2i_value_q2 <= f2i_value;
    f2i_guard_q2 <= f2i_guard_q1 & ~f2i_zero_q1 & ~f2i_saturate_q1;
    f2i_round_q2 <= f2i_round_q1 & ~f2i_zero_q1 & ~f2i_saturate_q1;
    f2i_sticky_q2 <= f2i_sticky_q1 & ~f2i_zero_q1 & ~f2i_saturate_q1;
    f2i_sign_q2 <= f2i_sign_q1;
    rnd_q2 <= rnd_q1;
  end

  // stage 3: operands of the final stage
  // the guard, round, sticky, sign and rnd registers have no load in this
  // revision and are kept for the rounding convert of the next one.
  logic [15:0] final_value;
  (* keep *) logic final_guard;
  (* keep *) logic final_round;
  (* keep *) logic final_sticky;
  (* keep *) logic final_sign;
  (* keep *) logic final_rnd;

  always_ff @(posedge clk) begin
    final_value <= f2i_value_q2;
    final_guard <= f2i_guard_q2;
    final_round <= f2i_round_q2;
    final_sticky <= f2i_sticky_q2;
    final_sign <= f2i_sign_q2;
    final_rnd <= rnd_q2;
  end

  // stage 1: table index and weight
  // EX2 works on X = floor(a * 1024), so a negative a takes the complement of
  // its magnitude, less one when bits were cut off. an X below -14 * 1024
  // gives +0 at the end of the table path.
  logic [28:0]       ex2_window;
  logic [13:0]       ex2_whole;
  logic              ex2_cut;
  logic [15:0]       ex2_fixed;
  logic signed [5:0] ex2_power;
  logic [4:0]        table_index;
  logic [4:0]        table_weight;
  logic [2:0]        table_select;

  assign ex2_window = {18'd0, 1'b1, fraction} << exponent;
  assign ex2_whole = ex2_window[28:15];
  assign ex2_cut = ex2_window[14:0] != 15'd0;
  assign ex2_fixed = sign ? ~{2'b00, ex2_whole} + {15'd0, ~ex2_cut} : {2'b00, ex2_whole};
  assign ex2_power = ex2_fixed[15:10];

  always_comb begin
    table_index = fraction[9:5];
    table_weight = fraction[4:0];
    table_select = TABLE_RCP;
    case (sop)
      SOP_RSQ: table_select = exponent[0] ? TABLE_RSQ_EVEN : TABLE_RSQ_ODD;
      SOP_EX2: begin
        table_index = ex2_fixed[9:5];
        table_weight = ex2_fixed[4:0];
        table_select = TABLE_EX2;
      end
      SOP_LG2: table_select = TABLE_LG2;
      default: table_select = TABLE_RCP;
    endcase
  end

  // stage 1: table result exponents
  // with E = exponent - 15 and q = E >>> 1, the RSQ exponents 14 - q and
  // 15 - q are (44 - exponent) >> 1 and (46 - exponent) >> 1 biased.
  logic [5:0] rsq_table_exponent;
  logic [5:0] rsq_exact_exponent;
  logic [4:0] table_exponent;
  logic       table_sign;

  assign rsq_table_exponent = (6'd44 - 6'(exponent)) >> 1;
  assign rsq_exact_exponent = (6'd46 - 6'(exponent)) >> 1;

  always_comb begin
    table_exponent = 5'd29 - exponent;
    table_sign = sign;
    case (sop)
      SOP_RSQ: begin
        table_exponent = rsq_table_exponent[4:0];
        table_sign = 1'b0;
      end
      SOP_EX2: begin
        table_exponent = 5'(ex2_power + 6'sd15);
        table_sign = 1'b0;
      end
      default: begin
        table_exponent = 5'd29 - exponent;
        table_sign = sign;
      end
    endcase
  end

  // stage 1: LG2 total E * 4096 + y, formed as a magnitude
  // a negative total is |E| * 4096 - y, which the interpolation adder forms
  // from the complement of its rows. outside E = 0 and E = -1 the leading one
  // of the magnitude follows from E, so the rounding shift is known here.
  logic       lg2_negative;
  logic [4:0] lg2_scale;
  logic [3:0] lg2_lead;
  logic       lg2_known;
  logic [2:0] lg2_shift;

  assign lg2_negative = exponent < 5'd15;
  assign lg2_scale = lg2_negative ? 5'd15 - exponent : exponent - 5'd15;
  assign lg2_known = exponent > 5'd15 || exponent < 5'd14 || fraction == 10'd0;
  assign lg2_lead = 4'(lg2_negative && fraction != 10'd0 ? lg2_scale - 5'd1 : lg2_scale);

  always_comb begin
    if (lg2_lead[3]) begin
      lg2_shift = 3'd5;
    end else if (lg2_lead[2]) begin
      lg2_shift = 3'd4;
    end else if (lg2_lead[1]) begin
      lg2_shift = 3'd3;
    end else begin
      lg2_shift = 3'd2;
    end
  end

  // stage 1: results known without the table
  logic        fixed;
  logic [15:0] fixed_value;

  always_comb begin
    fixed = 1'b1;
    fixed_value = a;
    case (sop)
      SOP_RCP: begin
        if (nan) begin
          fixed_value = QUIET_NAN;
        end else if (zero) begin
          fixed_value = {sign, INFINITY};
        end else if (inf) begin
          fixed_value = {sign, 15'd0};
        end else if (fraction == 10'd0) begin
          fixed_value = exponent == 5'd30 ? {sign, 15'd0} : {sign, 5'd30 - exponent, 10'd0};
        end else if (exponent >= 5'd29) begin
          fixed_value = {sign, 15'd0};
        end else begin
          fixed = 1'b0;
        end
      end
      SOP_RSQ: begin
        if (nan) begin
          fixed_value = QUIET_NAN;
        end else if (zero) begin
          fixed_value = {sign, INFINITY};
        end else if (sign) begin
          fixed_value = QUIET_NAN;
        end else if (inf) begin
          fixed_value = 16'h0000;
        end else if (exponent[0] && fraction == 10'd0) begin
          fixed_value = {1'b0, rsq_exact_exponent[4:0], 10'd0};
        end else begin
          fixed = 1'b0;
        end
      end
      SOP_EX2: begin
        if (nan) begin
          fixed_value = QUIET_NAN;
        end else if (zero) begin
          fixed_value = ONE;
        end else if (inf || exponent >= 5'd19) begin
          fixed_value = sign ? 16'h0000 : {1'b0, INFINITY};
        end else begin
          fixed = 1'b0;
        end
      end
      SOP_LG2: begin
        if (nan) begin
          fixed_value = QUIET_NAN;
        end else if (zero) begin
          fixed_value = {1'b1, INFINITY};
        end else if (sign) begin
          fixed_value = QUIET_NAN;
        end else if (inf) begin
          fixed_value = {1'b0, INFINITY};
        end else if (exponent == 5'd15 && fraction == 10'd0) begin
          fixed_value = 16'h0000;
        end else begin
          fixed = 1'b0;
        end
      end
      SOP_MOV: fixed_value = a;
      default: fixed = sop != SOP_MAD && sop != SOP_F2I && sop != SOP_I2F;
    endcase
  end

  // EX2 of a finite input of 16 or more
  logic fixed_overflow;

  assign fixed_overflow = sop == SOP_EX2 && !sign && !inf && !nan && exponent >= 5'd19;

  logic [4:0] source;

  always_comb begin
    source = 5'd0;
    if (sop == SOP_MAD || sop == SOP_I2F) begin
      source[SOURCE_MAD] = 1'b1;
    end else if (sop == SOP_F2I) begin
      source[SOURCE_F2I] = 1'b1;
    end else if (fixed) begin
      source[SOURCE_FIXED] = 1'b1;
    end else if (sop == SOP_LG2) begin
      source[SOURCE_LG2] = 1'b1;
    end else begin
      source[SOURCE_TABLE] = 1'b1;
    end
  end

  // stage 1 registers
  logic [4:0]  table_index_q1;
  logic [4:0]  table_weight_q1;
  logic [2:0]  table_select_q1;
  logic [4:0]  table_exponent_q1;
  logic        table_sign_q1;
  logic        table_zero_q1;
  logic        lg2_negative_q1;
  logic [4:0]  lg2_scale_q1;
  logic        lg2_known_q1;
  logic [2:0]  lg2_shift_q1;
  logic [15:0] fixed_value_q1;
  logic        fixed_overflow_q1;
  logic [4:0]  source_q1;

  always_ff @(posedge clk) begin
    table_index_q1 <= table_index;
    table_weight_q1 <= table_weight;
    table_select_q1 <= table_select;
    table_exponent_q1 <= table_exponent;
    table_sign_q1 <= table_sign;
    table_zero_q1 <= sop == SOP_EX2 && ex2_power < -6'sd14;
    lg2_negative_q1 <= lg2_negative & (sop == SOP_LG2);
    lg2_scale_q1 <= sop == SOP_LG2 ? lg2_scale : 5'd0;
    lg2_known_q1 <= lg2_known;
    lg2_shift_q1 <= lg2_shift;
    fixed_value_q1 <= fixed_value;
    fixed_overflow_q1 <= fixed_overflow;
    source_q1 <= source;
  end

  // stage 2: table entry and slope, then 32 * T[i] + (T[i+1] - T[i]) * f
  // reduced to two rows
  logic [13:0]        table_base;
  logic signed [8:0]  table_difference;
  logic [22:0]        slope_row [5];
  logic [22:0]        base_row;
  logic [22:0]        level1_sum [2];
  logic [22:0]        level1_carry [2];
  logic [22:0]        level2_sum;
  logic [22:0]        level2_carry;
  logic [22:0]        level3_sum;
  logic [22:0]        level3_carry;

  fsc_function_table u_table (
    .select(table_select_q1),
    .index(table_index_q1),
    .base(table_base),
    .difference(table_difference)
  );

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      slope_row[j] = table_weight_q1[j] ? 23'(table_difference) << j : 23'd0;
    end
  end

  assign base_row = {4'd0, table_base, 5'd0};

  // carry-save levels
  assign level1_sum[0] = slope_row[0] ^ slope_row[1] ^ slope_row[2];
  assign level1_carry[0] = {(slope_row[0][21:0] & slope_row[1][21:0]) | (slope_row[0][21:0] & slope_row[2][21:0]) | (slope_row[1][21:0] & slope_row[2][21:0]), 1'b0};
  assign level1_sum[1] = slope_row[3] ^ slope_row[4] ^ base_row;
  assign level1_carry[1] = {(slope_row[3][21:0] & slope_row[4][21:0]) | (slope_row[3][21:0] & base_row[21:0]) | (slope_row[4][21:0] & base_row[21:0]), 1'b0};
  assign level2_sum = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry = {(level1_sum[0][21:0] & level1_carry[0][21:0]) | (level1_sum[0][21:0] & level1_sum[1][21:0]) | (level1_carry[0][21:0] & level1_sum[1][21:0]), 1'b0};
  assign level3_sum = level2_sum ^ level2_carry ^ level1_carry[1];
  assign level3_carry = {(level2_sum[21:0] & level2_carry[21:0]) | (level2_sum[21:0] & level1_carry[1][21:0]) | (level2_carry[21:0] & level1_carry[1][21:0]), 1'b0};

  // stage 2 registers
  logic [22:0] slope_sum_q2;
  logic [22:0] slope_carry_q2;
  logic [4:0]  table_exponent_q2;
  logic        table_sign_q2;
  logic        table_zero_q2;
  logic        lg2_negative_q2;
  logic [4:0]  lg2_scale_q2;
  logic        lg2_known_q2;
  logic [2:0]  lg2_shift_q2;
  logic [15:0] fixed_value_q2;
  logic        fixed_overflow_q2;
  logic [4:0]  source_q2;

  always_ff @(posedge clk) begin
    slope_sum_q2 <= level3_sum;
    slope_carry_q2 <= level3_carry;
    table_exponent_q2 <= table_exponent_q1;
    table_sign_q2 <= table_sign_q1;
    table_zero_q2 <= table_zero_q1;
    lg2_negative_q2 <= lg2_negative_q1;
    lg2_scale_q2 <= lg2_scale_q1;
    lg2_known_q2 <= lg2_known_q1;
    lg2_shift_q2 <= lg2_shift_q1;
    fixed_value_q2 <= fixed_value_q1;
    fixed_overflow_q2 <= fixed_overflow_q1;
    source_q2 <= source_q1;
  end

  // stage 3: y = (rows + E * 2^17) >> 5, or for a negative LG2 total
  // (|E| * 2^17 - rows + 31) >> 5, which rounds the floor of y the other way
  logic [22:0] scale_row;
  logic [22:0] first_row;
  logic [22:0] second_row;
  logic [22:0] merged_sum;
  logic [22:0] merged_carry;
  logic [22:0] interpolated;
  logic [15:0] lg2_total;

  assign scale_row = {1'b0, lg2_scale_q2, 17'd0} | (lg2_negative_q2 ? 23'd33 : 23'd0);
  assign first_row = slope_sum_q2 ^ {23{lg2_negative_q2}};
  assign second_row = slope_carry_q2 ^ {23{lg2_negative_q2}};
  assign merged_sum = first_row ^ second_row ^ scale_row;
  assign merged_carry = {(first_row[21:0] & second_row[21:0]) | (first_row[21:0] & scale_row[21:0]) | (second_row[21:0] & scale_row[21:0]), 1'b0};
  assign interpolated = merged_sum + merged_carry;
  assign lg2_total = interpolated[20:5];

  // stage 3 registers
  logic [15:0] table_result_q3;
  logic [15:0] lg2_total_q3;
  logic        lg2_negative_q3;
  logic        lg2_known_q3;
  logic [2:0]  lg2_shift_q3;
  logic [15:0] fixed_value_q3;
  logic        fixed_overflow_q3;
  logic [4:0]  source_q3;

  always_ff @(posedge clk) begin
    table_result_q3 <= table_zero_q2 ? 16'h0000 : {table_sign_q2, table_exponent_q2, interpolated[16:7]};
    lg2_total_q3 <= lg2_total;
    lg2_negative_q3 <= lg2_negative_q2;
    lg2_known_q3 <= lg2_known_q2;
    lg2_shift_q3 <= lg2_shift_q2;
    fixed_value_q3 <= fixed_value_q2;
    fixed_overflow_q3 <= fixed_overflow_q2;
    source_q3 <= source_q2;
  end

  // stage 4: LG2 rounding, right by a known shift or by one, otherwise the
  // total is below 2^11 and is normalized exactly
  logic [2:0]  lg2_right;
  logic [10:0] lg2_kept;
  logic        lg2_guard;
  logic        lg2_sticky;
  logic        lg2_round_up;
  logic        lg2_carry;
  logic [9:0]  lg2_fraction;
  logic [4:0]  lg2_exponent;
  logic [5:0]  lg2_small_zeros;
  logic [10:0] lg2_small;
  logic [15:0] lg2_result;

  assign lg2_right = lg2_known_q3 ? lg2_shift_q3 : 3'd1;

  always_comb begin
    case (lg2_right)
      3'd1: begin
        lg2_kept = lg2_total_q3[11:1];
        lg2_guard = lg2_total_q3[0];
        lg2_sticky = 1'b0;
      end
      3'd2: begin
        lg2_kept = lg2_total_q3[12:2];
        lg2_guard = lg2_total_q3[1];
        lg2_sticky = lg2_total_q3[0];
      end
      3'd3: begin
        lg2_kept = lg2_total_q3[13:3];
        lg2_guard = lg2_total_q3[2];
        lg2_sticky = lg2_total_q3[1:0] != 2'd0;
      end
      3'd4: begin
        lg2_kept = lg2_total_q3[14:4];
        lg2_guard = lg2_total_q3[3];
        lg2_sticky = lg2_total_q3[2:0] != 3'd0;
      end
      default: begin
        lg2_kept = lg2_total_q3[15:5];
        lg2_guard = lg2_total_q3[4];
        lg2_sticky = lg2_total_q3[3:0] != 4'd0;
      end
    endcase
  end

  assign lg2_round_up = lg2_guard & (lg2_sticky | lg2_kept[0]);
  assign lg2_carry = lg2_round_up & (lg2_kept[9:0] == 10'h3FF);
  assign lg2_fraction = lg2_kept[9:0] + 10'(lg2_round_up);
  assign lg2_exponent = 5'd13 + 5'(lg2_right) + 5'(lg2_carry);

  fsc_leading_zeros #(
    .WIDTH(11)
  ) u_lg2_zeros (
    .value(lg2_total_q3[10:0]),
    .count(lg2_small_zeros)
  );

  assign lg2_small = lg2_total_q3[10:0] << lg2_small_zeros;

  always_comb begin
    if (lg2_known_q3 || lg2_total_q3[11]) begin
      lg2_result = {lg2_negative_q3, lg2_exponent, lg2_fraction};
    end else begin
      lg2_result = {lg2_negative_q3, 5'd13 - 5'(lg2_small_zeros), lg2_small[9:0]};
    end
  end

  // final select
  always_ff @(posedge clk) begin
    result_overflow <= (source_q3[SOURCE_MAD] & mad_overflowed) | (source_q3[SOURCE_FIXED] & fixed_overflow_q3);
    result <= ({16{source_q3[SOURCE_MAD]}} & mad_result) | ({16{source_q3[SOURCE_F2I]}} & final_value) | ({16{source_q3[SOURCE_TABLE]}} & table_result_q3) | ({16{source_q3[SOURCE_LG2]}} & lg2_result) | ({16{source_q3[SOURCE_FIXED]}} & fixed_value_q3);
  end

endmodule
