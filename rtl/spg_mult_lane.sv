// BF16 x BF16 multiplier lane giving the exact FP32 product as a keyed triple.
// Stage one only registers the operands, since the lane registers of the pair generator reach all eight
// lanes across the floorplan. Stage two classifies the operands and reduces the significand product to
// a sum and a carry row, and stage three adds them, normalizes and packs the FP32 word. Subnormal inputs
// count as zero, results below the normal range flush to zero and results past it become infinity.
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

  // Stage 1: operands
  logic        first_valid;
  logic [15:0] first_a;
  logic [15:0] first_b;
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
    first_a <= in_a;
    first_b <= in_b;
    first_row <= in_row;
    first_col <= in_col;
    first_band <= in_band;
    first_kstep <= in_kstep;
  end

  // Operand classes
  logic  a_exponent_zero;
  logic  b_exponent_zero;
  logic  a_exponent_max;
  logic  b_exponent_max;
  logic  a_nan;
  logic  b_nan;
  logic  a_inf;
  logic  b_inf;
  kind_t input_kind;

  assign a_exponent_zero = (first_a[14:7] == 8'h00);
  assign b_exponent_zero = (first_b[14:7] == 8'h00);
  assign a_exponent_max = (first_a[14:7] == 8'hFF);
  assign b_exponent_max = (first_b[14:7] == 8'hFF);
  assign a_nan = a_exponent_max & (first_a[6:0] != 7'd0);
  assign b_nan = b_exponent_max & (first_b[6:0] != 7'd0);
  assign a_inf = a_exponent_max & (first_a[6:0] == 7'd0);
  assign b_inf = b_exponent_max & (first_b[6:0] == 7'd0);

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

  // Significand product in carry-save form: eight rows of a times one bit of b, reduced by four levels
  // of full adders to a sum row and a carry row. We write the adders out because a multiply operator
  // cannot stop before its carry-propagate add, which here waits for stage three.
  function automatic logic [31:0] compress(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [7:0]       significand_a;
  logic [7:0]       significand_b;
  logic [7:0][15:0] row;
  logic [1:0][31:0] level1;
  logic [1:0][31:0] level2;
  logic [31:0]      level3;
  // The product stays below 2^16 and the low five carry bits are always zero, so we register the rest
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]      level4;
  // verilator lint_on UNUSEDSIGNAL

  assign significand_a = {1'b1, first_a[6:0]};
  assign significand_b = {1'b1, first_b[6:0]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row[j] = {8'd0, significand_a & {8{significand_b[j]}}} << j;
    end
  end

  assign level1[0] = compress(row[0], row[1], row[2]);
  assign level1[1] = compress(row[3], row[4], row[5]);
  assign level2[0] = compress(level1[0][15:0], level1[0][31:16], level1[1][15:0]);
  assign level2[1] = compress(level1[1][31:16], row[6], row[7]);
  assign level3 = compress(level2[0][15:0], level2[0][31:16], level2[1][15:0]);
  assign level4 = compress(level3[15:0], level3[31:16], level2[1][31:16]);

  // Stage 2: class, exponent sum and carry-save product
  logic        second_valid;
  kind_t       second_kind;
  logic        second_sign;
  logic [8:0]  second_exponent_sum;
  logic [14:0] second_product_sum;
  logic [15:5] second_product_carry;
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
    second_kind <= input_kind;
    second_sign <= first_a[15] ^ first_b[15];
    second_exponent_sum <= {1'b0, first_a[14:7]} + {1'b0, first_b[14:7]};
    second_product_sum <= level4[14:0];
    second_product_carry <= level4[31:21];
    second_row <= first_row;
    second_col <= first_col;
    second_band <= first_band;
    second_kstep <= first_kstep;
  end

  // Significand product
  logic [15:0] product;
  logic        product_high;
  logic [14:0] fraction;

  assign product = {1'b0, second_product_sum} + {second_product_carry, 5'd0};
  assign product_high = product[15];
  assign fraction = product_high ? product[14:0] : {product[13:0], 1'b0};

  // Exponent and range for both product ranges, chosen by the product's top bit. The FP32 exponent
  // field is sum - 127 (sum - 126 for a product of 2 or more), so the product is normal only for
  // 128 <= sum <= 381 (127 <= sum <= 380).
  logic [7:0] exponent_low;
  logic [7:0] exponent_high;
  logic       underflow_low;
  logic       underflow_high;
  logic       overflow_low;
  logic       overflow_high;
  logic [7:0] exponent;
  logic       underflow;
  logic       overflow;

  assign exponent_low = second_exponent_sum[7:0] - 8'd127;
  assign exponent_high = second_exponent_sum[7:0] - 8'd126;
  assign underflow_low = second_exponent_sum <= 9'd127;
  assign underflow_high = second_exponent_sum <= 9'd126;
  assign overflow_low = second_exponent_sum >= 9'd382;
  assign overflow_high = second_exponent_sum >= 9'd381;
  assign exponent = product_high ? exponent_high : exponent_low;
  assign underflow = product_high ? underflow_high : underflow_low;
  assign overflow = product_high ? overflow_high : overflow_low;

  // Pack the FP32 word
  logic [23:0] packed_value;

  always_comb begin
    case (second_kind)
      KIND_NAN: packed_value = 24'h7FC000;
      KIND_INF: packed_value = {second_sign, 8'hFF, 15'd0};
      KIND_ZERO: packed_value = {second_sign, 23'd0};
      default: begin
        if (underflow) begin
          packed_value = {second_sign, 23'd0};
        end else if (overflow) begin
          packed_value = {second_sign, 8'hFF, 15'd0};
        end else begin
          packed_value = {second_sign, exponent, fraction};
        end
      end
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
