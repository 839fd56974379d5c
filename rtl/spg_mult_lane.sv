// BF16 x BF16 multiplier lane giving the exact FP32 product as a keyed triple.
// Stage one classifies the operands and forms the 8 x 8 significand product, stage two normalizes
// it and checks the exponent range, and stage three packs the FP32 word. Subnormal inputs count as
// zero, results below the normal range flush to zero and results past it become infinity.
module spg_mult_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
  input  logic [11:0] in_row,
  input  logic [11:0] in_col,
  input  logic [2:0]  in_band,
  input  logic [3:0]  in_kstep,
  output logic        out_valid,
  output logic [2:0]  out_band,
  output logic [3:0]  out_kstep,
  output logic [55:0] out_triple
);

  typedef enum logic [1:0] {
    KIND_NORMAL = 2'd0,
    KIND_ZERO   = 2'd1,
    KIND_INF    = 2'd2,
    KIND_NAN    = 2'd3
  } kind_t;

  // Operand classes
  logic a_exponent_zero;
  logic b_exponent_zero;
  logic a_exponent_max;
  logic b_exponent_max;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  kind_t input_kind;

  assign a_exponent_zero = (in_a[14:7] == 8'h00);
  assign b_exponent_zero = (in_b[14:7] == 8'h00);
  assign a_exponent_max = (in_a[14:7] == 8'hFF);
  assign b_exponent_max = (in_b[14:7] == 8'hFF);
  assign a_nan = a_exponent_max & (in_a[6:0] != 7'd0);
  assign b_nan = b_exponent_max & (in_b[6:0] != 7'd0);
  assign a_inf = a_exponent_max & (in_a[6:0] == 7'd0);
  assign b_inf = b_exponent_max & (in_b[6:0] == 7'd0);

  always_comb begin
    if (a_nan | b_nan | (a_inf & b_exponent_zero) | (b_inf & a_exponent_zero)) begin
      input_kind = KIND_NAN;
    end else if (a_inf | b_inf) begin
      input_kind = KIND_INF;
    end else if (a_exponent_zero | b_exponent_zero) begin
      input_kind = KIND_ZERO;
    end else begin
      input_kind = KIND_NORMAL;
    end
  end

  // Stage 1: classify and multiply
  logic        first_valid;
  kind_t       first_kind;
  logic        first_sign;
  logic [8:0]  first_exponent_sum;
  logic [15:0] first_product;
  logic [11:0] first_row;
  logic [11:0] first_col;
  logic [2:0]  first_band;
  logic [3:0]  first_kstep;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_kind <= input_kind;
    first_sign <= in_a[15] ^ in_b[15];
    first_exponent_sum <= {1'b0, in_a[14:7]} + {1'b0, in_b[14:7]};
    first_product <= {8'd0, 1'b1, in_a[6:0]} * {8'd0, 1'b1, in_b[6:0]};
    first_row <= in_row;
    first_col <= in_col;
    first_band <= in_band;
    first_kstep <= in_kstep;
  end

  // Normalize and range check
  logic       product_high;
  logic [9:0] biased_sum;
  logic       underflow;
  logic       overflow;
  kind_t      range_kind;
  logic [14:0] fraction;

  // The FP32 exponent field is biased_sum - 127, so the product is normal only for 128 <= biased_sum <= 381
  assign product_high = first_product[15];
  assign biased_sum = {1'b0, first_exponent_sum} + {9'd0, product_high};
  assign underflow = (biased_sum <= 10'd127);
  assign overflow = (biased_sum >= 10'd382);
  assign fraction = product_high ? first_product[14:0] : {first_product[13:0], 1'b0};

  always_comb begin
    range_kind = first_kind;
    if (first_kind == KIND_NORMAL) begin
      if (underflow) begin
        range_kind = KIND_ZERO;
      end else if (overflow) begin
        range_kind = KIND_INF;
      end
    end
  end

  // Stage 2: exponent and fraction
  logic        second_valid;
  kind_t       second_kind;
  logic        second_sign;
  logic [7:0]  second_exponent;
  logic [14:0] second_fraction;
  logic [11:0] second_row;
  logic [11:0] second_col;
  logic [2:0]  second_band;
  logic [3:0]  second_kstep;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_kind <= range_kind;
    second_sign <= first_sign;
    second_exponent <= biased_sum[7:0] - 8'd127;
    second_fraction <= fraction;
    second_row <= first_row;
    second_col <= first_col;
    second_band <= first_band;
    second_kstep <= first_kstep;
  end

  // Pack the FP32 word
  logic [23:0] packed_value;

  always_comb begin
    case (second_kind)
      KIND_NAN: packed_value = 24'h7FC000;
      KIND_INF: packed_value = {second_sign, 8'hFF, 15'd0};
      KIND_ZERO: packed_value = {second_sign, 23'd0};
      default: packed_value = {second_sign, second_exponent, second_fraction};
    endcase
  end

  // Stage 3: output
  logic [23:0] value_high;
  logic [11:0] out_row;
  logic [11:0] out_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_high <= packed_value;
    out_row <= second_row;
    out_col <= second_col;
    out_band <= second_band;
    out_kstep <= second_kstep;
  end

  // A product of two 8-bit significands fills at most 15 fraction bits, so the low byte is zero
  assign out_triple = {out_row, out_col, value_high, 8'd0};

endmodule
