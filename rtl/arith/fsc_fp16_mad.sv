module fsc_fp16_mad (
  input  logic        clk,
  input  logic        use_add,
  input  logic        use_mul,
  input  logic        from_integer,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  output logic [15:0] rounded,
  output logic        overflowed
);

  localparam logic [15:0] ONE = 16'h3C00;
  localparam logic [15:0] NEGATIVE_ZERO = 16'h8000;
  localparam logic [15:0] QUIET_NAN = 16'h7E00;
  localparam logic [14:0] INFINITY = 15'h7C00;

  // factor and addend: a * b + c, a * b - 0 or a * 1 + b, or a signed
  // integer a alone
  logic [15:0] factor;
  logic [15:0] addend;

  always_comb begin
    factor = b;
    addend = c;
    if (use_mul) begin
      addend = NEGATIVE_ZERO;
    end
    if (use_add) begin
      factor = ONE;
      addend = b;
    end
  end

  // operand classes, subnormals read as zero
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic zero_factor;
  logic zero_addend;
  logic inf_a;
  logic inf_factor;
  logic inf_addend;
  logic nan_a;
  logic nan_factor;
  logic nan_addend;

  assign zero_a = a[14:10] == 5'd0;
  assign zero_b = b[14:10] == 5'd0;
  assign zero_c = c[14:10] == 5'd0;
  assign zero_factor = zero_b & ~use_add;
  assign zero_addend = addend[14:10] == 5'd0;
  assign inf_a = a[14:0] == INFINITY;
  assign inf_factor = factor[14:0] == INFINITY;
  assign inf_addend = addend[14:0] == INFINITY;
  assign nan_a = a[14:10] == 5'h1F && a[9:0] != 10'd0;
  assign nan_factor = factor[14:10] == 5'h1F && factor[9:0] != 10'd0;
  assign nan_addend = addend[14:10] == 5'h1F && addend[9:0] != 10'd0;

  // signs
  logic sign_product;
  logic subtract;

  assign sign_product = a[15] ^ (factor[15] & ~from_integer);
  assign subtract = ~from_integer & (sign_product ^ addend[15]);

  // stage 1: product as two rows
  // the hidden bits stay set because a zero or subnormal factor always takes
  // the special result. for an add the rows carry a alone, so the operation
  // select stays off the multiplier inputs.
  logic [21:0] tree_first;
  logic [21:0] tree_second;
  logic [21:0] row_first;
  logic [21:0] row_second;

  fsc_mul11 u_mul11 (
    .multiplicand({1'b1, a[9:0]}),
    .multiplier({1'b1, b[9:0]}),
    .row_first(tree_first),
    .row_second(tree_second)
  );

  logic [15:0] integer_magnitude;

  assign integer_magnitude = a[15] ? -a : a;

  always_comb begin
    if (from_integer) begin
      row_first = {6'd0, integer_magnitude};
      row_second = 22'd0;
    end else if (use_add) begin
      row_first = {1'b0, 1'b1, a[9:0], 10'd0};
      row_second = 22'd0;
    end else begin
      row_first = tree_first;
      row_second = tree_second;
    end
  end

  // stage 1: addend alignment
  // the addend starts two bits above the top of the product and only shifts
  // right, so when it is far larger the product stays below its rounding
  // position and acts as sticky. bit 0 of the aligned addend is the sticky
  // of the bits shifted out. both exponent differences are formed from the
  // operand pins and selected afterwards. for a subtraction the addend is
  // inverted before the shift, which then fills with ones.
  logic [10:0]       mantissa_addend;
  logic [7:0]        distance_mad;
  logic [7:0]        distance_add;
  logic signed [7:0] shift_distance;
  logic              addend_first;
  logic [5:0]        shift_amount;
  logic [7:0]        exponent_base;
  logic [98:0]       addend_extended;
  logic [34:0]       addend_shifted;
  logic [10:0]       addend_lost;
  logic [35:0]       addend_aligned;

  always_comb begin
    if (use_add) begin
      mantissa_addend = zero_b ? 11'd0 : {1'b1, b[9:0]};
    end else if (use_mul || from_integer) begin
      mantissa_addend = 11'd0;
    end else begin
      mantissa_addend = zero_c ? 11'd0 : {1'b1, c[9:0]};
    end
  end

  assign distance_mad = {3'd0, a[14:10]} + {3'd0, b[14:10]} + {3'b111, ~c[14:10]};
  assign distance_add = {3'd0, a[14:10]} + {3'b111, ~b[14:10]} + 8'd15;
  assign shift_distance = use_add ? distance_add : distance_mad;
  assign addend_first = shift_distance[7] & ~use_mul & ~from_integer;
  assign shift_amount = shift_distance[5:0] & {6{~addend_first}};
  assign addend_extended = {{64{subtract}}, {mantissa_addend, 24'd0} ^ {35{subtract}}} >> shift_amount;
  assign addend_shifted = addend_extended[34:0];

  // an integer sits at bit 1 of the frame, where the exponent is 50.
  always_comb begin
    if (from_integer) begin
      exponent_base = 8'd50;
    end else if (addend_first) begin
      exponent_base = 8'(addend[14:10]) + 8'd1;
    end else if (use_add) begin
      exponent_base = 8'(a[14:10]) + 8'd15;
    end else begin
      exponent_base = 8'(a[14:10]) + 8'(b[14:10]);
    end
  end

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      addend_lost[k] = mantissa_addend[k] && !addend_first && shift_distance[6:0] >= 7'(25 + k);
    end
  end

  assign addend_aligned = {addend_shifted, (addend_lost != 11'd0) ^ subtract};

  // stage 1: special results
  logic        inf_product;
  logic        invalid;
  logic        special;
  logic [15:0] special_value;

  assign inf_product = inf_a | inf_factor;
  assign invalid = nan_a | nan_factor | nan_addend | (inf_a & zero_factor) | (zero_a & inf_factor) | (inf_product & inf_addend & subtract);
  assign special = from_integer ? a == 16'd0 : invalid | inf_product | inf_addend | zero_a | zero_factor;

  always_comb begin
    if (from_integer) begin
      special_value = 16'h0000;
    end else if (invalid) begin
      special_value = QUIET_NAN;
    end else if (inf_product) begin
      special_value = {sign_product, INFINITY};
    end else if (inf_addend) begin
      special_value = {addend[15], INFINITY};
    end else if (zero_addend) begin
      special_value = {sign_product & addend[15], 15'd0};
    end else begin
      special_value = addend;
    end
  end

  // stage 1 registers
  logic [21:0] row_first_q1;
  logic [21:0] row_second_q1;
  logic [35:0] addend_q1;
  logic        subtract_q1;
  logic        sign_q1;
  logic [7:0]  exponent_q1;
  logic        special_q1;
  logic [15:0] special_value_q1;

  always_ff @(posedge clk) begin
    row_first_q1 <= row_first;
    row_second_q1 <= row_second;
    addend_q1 <= addend_aligned;
    subtract_q1 <= subtract;
    sign_q1 <= sign_product;
    exponent_q1 <= exponent_base;
    special_q1 <= special;
    special_value_q1 <= special_value;
  end

  // stage 2: product rows and addend in one carry-propagate addition
  // for a subtraction the addend arrives inverted, so total is P - C - 1,
  // its complement is C - P and total_plus_one is P - C.
  logic [36:0] first_frame;
  logic [36:0] second_frame;
  logic [36:0] addend_frame;
  logic [36:0] partial_sum;
  logic [36:0] partial_carry;
  logic [36:0] total;
  logic [36:0] total_plus_one;
  logic [36:0] magnitude;
  logic        sign_result;

  assign first_frame = {14'd0, row_first_q1, 1'b0};
  assign second_frame = {14'd0, row_second_q1, 1'b0};
  assign addend_frame = {subtract_q1, addend_q1};
  assign partial_sum = first_frame ^ second_frame ^ addend_frame;
  assign partial_carry = {(first_frame[35:0] & second_frame[35:0]) | (first_frame[35:0] & addend_frame[35:0]) | (second_frame[35:0] & addend_frame[35:0]), 1'b0};
  assign total = partial_sum + partial_carry;
  assign total_plus_one = partial_sum + {partial_carry[36:1], 1'b1};

  always_comb begin
    if (!subtract_q1) begin
      magnitude = total;
      sign_result = sign_q1;
    end else if (total[36]) begin
      magnitude = ~total;
      sign_result = ~sign_q1;
    end else begin
      magnitude = total_plus_one;
      sign_result = sign_q1;
    end
  end

  // stage 2 registers
  logic [36:0] magnitude_q2;
  logic        sign_q2;
  logic [7:0]  exponent_q2;
  logic        special_q2;
  logic [15:0] special_value_q2;

  always_ff @(posedge clk) begin
    magnitude_q2 <= magnitude;
    sign_q2 <= sign_result;
    exponent_q2 <= exponent_q1;
    special_q2 <= special_q1;
    special_value_q2 <= special_value_q1;
  end

  // stage 3: normalize, shifting by the high count bits first as they settle first
  logic [5:0]  leading_zeros;
  logic [35:0] shifted_32;
  logic [35:0] shifted_16;
  logic [35:0] shifted_8;
  logic [35:0] shifted_4;
  logic [35:0] shifted_2;
  logic [35:0] normalized;
  logic        cancelled;
  logic [7:0]  exponent_normalized;

  fsc_leading_zeros #(
    .WIDTH(37)
  ) u_leading_zeros (
    .value(magnitude_q2),
    .count(leading_zeros)
  );

  assign shifted_32 = leading_zeros[5] ? {magnitude_q2[3:0], 32'd0} : magnitude_q2[35:0];
  assign shifted_16 = leading_zeros[4] ? {shifted_32[19:0], 16'd0} : shifted_32;
  assign shifted_8 = leading_zeros[3] ? {shifted_16[27:0], 8'd0} : shifted_16;
  assign shifted_4 = leading_zeros[2] ? {shifted_8[31:0], 4'd0} : shifted_8;
  assign shifted_2 = leading_zeros[1] ? {shifted_4[33:0], 2'd0} : shifted_4;
  assign normalized = leading_zeros[0] ? {shifted_2[34:0], 1'd0} : shifted_2;
  assign cancelled = magnitude_q2 == 37'd0;
  assign exponent_normalized = exponent_q2 - 8'(leading_zeros);

  // stage 3 registers
  logic [35:0] normalized_q3;
  logic        sign_q3;
  logic [7:0]  exponent_q3;
  logic        special_q3;
  logic [15:0] special_value_q3;

  always_ff @(posedge clk) begin
    normalized_q3 <= normalized;
    sign_q3 <= sign_q2;
    exponent_q3 <= exponent_normalized;
    special_q3 <= special_q2 | cancelled;
    special_value_q3 <= special_q2 ? special_value_q2 : 16'h0000;
  end

  // stage 4: round to nearest even, then range
  // the incremented fraction and exponent are formed beside the sticky and
  // only selected by it.
  logic              sticky;
  logic              round_up;
  logic [9:0]        fraction;
  logic [9:0]        fraction_next;
  logic              carry;
  logic signed [7:0] exponent;
  logic [4:0]        exponent_next;
  logic              overflow;
  logic              underflow;

  assign fraction = normalized_q3[35:26];
  assign fraction_next = fraction + 10'd1;
  assign sticky = normalized_q3[24:0] != 25'd0;
  assign round_up = normalized_q3[25] & (sticky | normalized_q3[26]);
  assign carry = round_up & (fraction == 10'h3FF);
  assign exponent = exponent_q3;
  assign exponent_next = exponent_q3[4:0] + 5'd1;
  assign overflow = exponent > 8'sd30 || (exponent == 8'sd30 && carry);
  assign underflow = exponent < 8'sd0 || (exponent == 8'sd0 && !carry);

  // finite operands whose rounded result leaves the range
  assign overflowed = ~special_q3 & overflow;

  always_comb begin
    if (special_q3) begin
      rounded = special_value_q3;
    end else if (overflow) begin
      rounded = {sign_q3, INFINITY};
    end else if (underflow) begin
      rounded = {sign_q3, 15'd0};
    end else if (round_up) begin
      rounded = {sign_q3, carry ? exponent_next : exponent_q3[4:0], fraction_next};
    end else begin
      rounded = {sign_q3, exponent_q3[4:0], fraction};
    end
  end

endmodule
