// FP32 adder with four register stages: operand order and exponent difference, alignment, addition
// with a leading-zero count, then normalization and rounding to nearest even. Inputs with a zero
// exponent count as zero of their sign, a NaN input or inf - inf gives the canonical NaN, results below
// 2^-126 after rounding flush to zero of their sign and results past the largest normal become inf.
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
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_larger;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign a_inf = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_larger = (a_magnitude >= b_magnitude);

  // Exponent difference, both ways
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] difference;

  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign difference = a_larger ? a_minus_b : b_minus_a;

  // Stage 1 registers
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [4:0]  s1_shift;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_both_zero;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sign <= a_larger ? a[31] : b[31];
    s1_exponent <= a_larger ? a[30:23] : b[30:23];
    s1_big <= a_larger ? {~a_zero, a_magnitude[22:0]} : {~b_zero, b_magnitude[22:0]};
    s1_small <= a_larger ? {~b_zero, b_magnitude[22:0]} : {~a_zero, a_magnitude[22:0]};
    s1_shift <= (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];
    s1_subtract <= a[31] ^ b[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_both_zero <= a_zero & b_zero;
    s1_zero_sign <= a[31] & b[31];
  end

  // Alignment with guard, round and sticky bits
  logic [53:0] shifted;
  logic        sticky;

  assign shifted = {s1_small, 3'b000, 27'd0} >> s1_shift;
  assign sticky = (shifted[26:0] != 27'd0);

  // Stage 2 registers. The fields that only pass through are held inverted: our flops have only an
  // inverted output, so a plain copy would need an inverter on every bit.
  logic        s2_sign_n;
  logic [7:0]  s2_exponent_n;
  logic [23:0] s2_big_n;
  logic [26:0] s2_small;
  logic        s2_subtract;
  logic        s2_nan_n;
  logic        s2_inf_n;
  logic        s2_inf_sign_n;
  logic        s2_both_zero_n;
  logic        s2_zero_sign_n;

  always_ff @(posedge clk) begin
    s2_sign_n <= ~s1_sign;
    s2_exponent_n <= ~s1_exponent;
    s2_big_n <= ~s1_big;
    s2_small <= {shifted[53:28], shifted[27] | sticky};
    s2_subtract <= s1_subtract;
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

  assign big_frame = {1'b0, ~s2_big_n, 3'b000};
  assign small_frame = {1'b0, s2_small};
  assign raw_sum = s2_subtract ? (big_frame - small_frame) : (big_frame + small_frame);

  // Leading zeros for a large cancellation
  logic [4:0] raw_zeros;

  always_comb begin
    raw_zeros = 5'd0;
    for (int i = 0; i <= 26; i++) begin
      if (raw_sum[i]) begin
        raw_zeros = 5'(26 - i);
      end
    end
  end

  // Stage 3 registers
  logic        s3_sign;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_sum;
  logic [4:0]  leading_zeros;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_both_zero;
  logic        s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_sign <= ~s2_sign_n;
    s3_exponent <= ~s2_exponent_n;
    s3_sum <= raw_sum;
    leading_zeros <= raw_zeros;
    s3_nan <= ~s2_nan_n;
    s3_inf <= ~s2_inf_n;
    s3_inf_sign <= ~s2_inf_sign_n;
    s3_both_zero <= ~s2_both_zero_n;
    s3_zero_sign <= ~s2_zero_sign_n;
  end

  // Normalization
  logic [23:0] cancelled;
  logic [23:0] mantissa;
  logic        guard;
  logic        round_sticky;
  logic [9:0]  exponent;

  // Only reached with two or more leading zeros, where bits 1:0 of the sum are zero
  assign cancelled = s3_sum[25:2] << (leading_zeros - 5'd1);

  always_comb begin
    if (s3_sum[27]) begin
      mantissa = s3_sum[27:4];
      guard = s3_sum[3];
      round_sticky = (s3_sum[2:0] != 3'd0);
      exponent = {2'b00, s3_exponent} + 10'd1;
    end else if (s3_sum[26]) begin
      mantissa = s3_sum[26:3];
      guard = s3_sum[2];
      round_sticky = (s3_sum[1:0] != 2'd0);
      exponent = {2'b00, s3_exponent};
    end else if (s3_sum[25]) begin
      mantissa = s3_sum[25:2];
      guard = s3_sum[1];
      round_sticky = s3_sum[0];
      exponent = {2'b00, s3_exponent} - 10'd1;
    end else begin
      mantissa = cancelled;
      guard = 1'b0;
      round_sticky = 1'b0;
      exponent = {2'b00, s3_exponent} - {5'd0, leading_zeros};
    end
  end

  // Rounding to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic [22:0] final_fraction;

  assign round_up = guard & (round_sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign final_exponent = rounded[24] ? exponent + 10'd1 : exponent;
  assign final_fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  // Result selection
  logic [31:0] result;

  always_comb begin
    if (s3_nan) begin
      result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_sum == 28'd0) begin
      result = {s3_both_zero & s3_zero_sign, 31'd0};
    end else if (final_exponent[9] | (final_exponent == 10'd0)) begin
      result = {s3_sign, 31'd0};
    end else if (final_exponent >= 10'd255) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      result = {s3_sign, final_exponent[7:0], final_fraction};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
