// FP32 adder with four register stages: operand classes, order and exponent difference, then the swap
// and alignment, then the addition with a leading-zero count, then normalization and rounding to
// nearest even. Inputs with a zero exponent count as zero of their sign, a NaN input or inf - inf gives
// the canonical NaN, results below 2^-126 after rounding flush to zero of their sign and results past
// the largest normal become inf.
module spg_fp32_adder (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Operand classes
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign a_inf = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_fraction = a_zero ? 23'd0 : a[22:0];
  assign b_fraction = b_zero ? 23'd0 : b[22:0];

  // Operand order by exponent alone. Equal exponents leave the order open, which matters only for a
  // subtraction, and the near path of the next stage settles that one by the sign of its difference.
  logic       a_exponent_larger;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] difference;

  assign a_exponent_larger = (a[30:23] >= b[30:23]);
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign difference = a_exponent_larger ? a_minus_b : b_minus_a;

  // Stage 1 registers
  logic [1:0]  s1_a_first;
  logic        s1_a_sign;
  logic        s1_b_sign;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_a;
  logic [23:0] s1_b;
  logic [4:0]  s1_shift;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_both_zero;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_a_first <= {2{a_exponent_larger}};
    s1_a_sign <= a[31];
    s1_b_sign <= b[31];
    s1_exponent <= a_exponent_larger ? a[30:23] : b[30:23];
    s1_a <= {~a_zero, a_fraction};
    s1_b <= {~b_zero, b_fraction};
    s1_shift <= (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];
    s1_subtract <= a[31] ^ b[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_both_zero <= a_zero & b_zero;
    s1_zero_sign <= a[31] & b[31];
  end

  // Swap, with one copy of the order for each operand, since each steers 24 bits
  logic [23:0] big_mantissa;
  logic [23:0] small_mantissa;
  logic        big_sign;
  logic        small_sign;

  assign big_mantissa = s1_a_first[0] ? s1_a : s1_b;
  assign small_mantissa = s1_a_first[1] ? s1_b : s1_a;
  assign big_sign = s1_a_first[0] ? s1_a_sign : s1_b_sign;
  assign small_sign = s1_a_first[1] ? s1_b_sign : s1_a_sign;

  // Alignment with guard, round and sticky bits
  logic [53:0] shifted;
  logic        sticky;

  assign shifted = {small_mantissa, 3'b000, 27'd0} >> s1_shift;
  assign sticky = (shifted[26:0] != 27'd0);

  // Near path: a subtraction with a shift of at most one can cancel many leading bits. We subtract it
  // here and pass the difference on as the big operand with a zero small one, so that the next stage
  // counts leading zeros on a register in parallel with its adder instead of after it. With equal
  // exponents the second operand may be the larger one; the reverse difference is then taken, and
  // the result has the second operand's sign.
  logic        near;
  logic [24:0] near_subtrahend;
  logic [25:0] forward_difference;
  logic [24:0] reverse_difference;
  logic        reversed;
  logic [24:0] near_difference;
  logic        sign;

  assign near = s1_subtract & (s1_shift[4:1] == 4'd0);
  assign near_subtrahend = s1_shift[0] ? {1'b0, small_mantissa} : {small_mantissa, 1'b0};
  assign forward_difference = {1'b0, big_mantissa, 1'b0} - {1'b0, near_subtrahend};
  assign reverse_difference = {small_mantissa, 1'b0} - {big_mantissa, 1'b0};
  assign reversed = forward_difference[25];
  assign near_difference = reversed ? reverse_difference : forward_difference[24:0];
  assign sign = (near & reversed) ? small_sign : big_sign;

  // Stage 2 registers. The fields that only pass through are held inverted: our flops have only an
  // inverted output, so a plain copy would need an inverter on every bit.
  logic        s2_sign_n;
  logic [7:0]  s2_exponent_n;
  logic [23:0] s2_big;
  logic [26:0] s2_small;
  logic        s2_subtract;
  logic        s2_nan_n;
  logic        s2_inf_n;
  logic        s2_inf_sign_n;
  logic        s2_both_zero_n;
  logic        s2_zero_sign_n;

  always_ff @(posedge clk) begin
    s2_sign_n <= ~sign;
    s2_exponent_n <= ~s1_exponent;
    s2_big <= near ? near_difference[24:1] : big_mantissa;
    s2_small <= near ? {24'd0, near_difference[0], 2'b00} : {shifted[53:28], shifted[27] | sticky};
    s2_subtract <= s1_subtract & ~near;
    s2_nan_n <= ~s1_nan;
    s2_inf_n <= ~s1_inf;
    s2_inf_sign_n <= ~s1_inf_sign;
    s2_both_zero_n <= ~s1_both_zero;
    s2_zero_sign_n <= ~s1_zero_sign;
  end

  // Addition
  logic [27:0] big_frame;
  logic [27:0] small_frame;
  logic [27:0] raw_sum;

  assign big_frame = {1'b0, s2_big, 3'b000};
  assign small_frame = {1'b0, s2_small};
  assign raw_sum = s2_subtract ? (big_frame - small_frame) : (big_frame + small_frame);

  // Normalizing shift of a near difference, which is the whole sum whenever two or more bits cancel:
  // its leading zeros less one, counted below the top bit
  logic [23:0] near_sum;
  logic [4:0]  near_shift;

  assign near_sum = {s2_big[22:0], s2_small[2]};

  always_comb begin
    near_shift = 5'd0;
    for (int i = 0; i <= 23; i++) begin
      if (near_sum[i]) begin
        near_shift = 5'(23 - i);
      end
    end
  end

  // Stage 3 registers
  logic        s3_sign;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_sum;
  logic [4:0]  cancel_shift;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_both_zero;
  logic        s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_sign <= ~s2_sign_n;
    s3_exponent <= ~s2_exponent_n;
    s3_sum <= raw_sum;
    cancel_shift <= near_shift;
    s3_nan <= ~s2_nan_n;
    s3_inf <= ~s2_inf_n;
    s3_inf_sign <= ~s2_inf_sign_n;
    s3_both_zero <= ~s2_both_zero_n;
    s3_zero_sign <= ~s2_zero_sign_n;
  end

  // Normalization cases by the top bits of the sum
  logic carried;
  logic normal;
  logic one_low;
  logic cancelled_case;

  assign carried = s3_sum[27];
  assign normal = ~s3_sum[27] & s3_sum[26];
  assign one_low = ~s3_sum[27] & ~s3_sum[26] & s3_sum[25];
  assign cancelled_case = (s3_sum[27:25] == 3'd0);

  // Rounding of the three cases that keep a guard bit; a cancelled sum is exact
  logic [23:0] mantissa;
  logic        guard;
  logic        round_sticky;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded_fraction;

  always_comb begin
    if (carried) begin
      mantissa = s3_sum[27:4];
      guard = s3_sum[3];
      round_sticky = (s3_sum[2:0] != 3'd0);
    end else if (normal) begin
      mantissa = s3_sum[26:3];
      guard = s3_sum[2];
      round_sticky = (s3_sum[1:0] != 2'd0);
    end else begin
      mantissa = s3_sum[25:2];
      guard = s3_sum[1];
      round_sticky = s3_sum[0];
    end
  end

  // A carry out of the rounding leaves a zero fraction, which the wrapping increment gives anyway
  assign round_up = guard & (round_sticky | mantissa[0]);
  assign round_carry = round_up & (mantissa == 24'hFF_FFFF);
  assign rounded_fraction = mantissa[22:0] + {22'd0, round_up};

  // Fraction of a cancelled sum, which has two or more leading zeros and zeros in bits 1:0
  logic [22:0] cancelled;

  assign cancelled = s3_sum[24:2] << cancel_shift;

  // Exponent candidates and their range checks come straight from registers, so that the rounding
  // carry only selects among them.
  logic [9:0] exponent_wide;
  logic [9:0] exponent_down;
  logic [9:0] exponent_up;
  logic [9:0] exponent_up_two;
  logic [9:0] exponent_cancelled;

  assign exponent_wide = {2'b00, s3_exponent};
  assign exponent_down = exponent_wide - 10'd1;
  assign exponent_up = exponent_wide + 10'd1;
  assign exponent_up_two = exponent_wide + 10'd2;
  assign exponent_cancelled = exponent_wide + ~{5'd0, cancel_shift};

  logic [7:0] final_exponent;
  logic       underflow;
  logic       overflow;

  always_comb begin
    if (carried) begin
      final_exponent = round_carry ? exponent_up_two[7:0] : exponent_up[7:0];
      underflow = 1'b0;
      overflow = round_carry ? (exponent_up_two >= 10'd255) : (exponent_up >= 10'd255);
    end else if (normal) begin
      final_exponent = round_carry ? exponent_up[7:0] : s3_exponent;
      underflow = ~round_carry & (exponent_wide == 10'd0);
      overflow = round_carry ? (exponent_up >= 10'd255) : (exponent_wide >= 10'd255);
    end else if (one_low) begin
      final_exponent = round_carry ? s3_exponent : exponent_down[7:0];
      underflow = round_carry ? (exponent_wide == 10'd0) : (exponent_down[9] | (exponent_down == 10'd0));
      overflow = 1'b0;
    end else begin
      final_exponent = exponent_cancelled[7:0];
      underflow = exponent_cancelled[9] | (exponent_cancelled == 10'd0);
      overflow = 1'b0;
    end
  end

  logic [22:0] final_fraction;

  assign final_fraction = cancelled_case ? cancelled : rounded_fraction;

  // Result selection
  logic [31:0] result;

  always_comb begin
    if (s3_nan) begin
      result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_sum == 28'd0) begin
      result = {s3_both_zero & s3_zero_sign, 31'd0};
    end else if (underflow) begin
      result = {s3_sign, 31'd0};
    end else if (overflow) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      result = {s3_sign, final_exponent, final_fraction};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
