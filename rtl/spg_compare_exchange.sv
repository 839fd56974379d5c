// One registered compare-exchange element of the product sorter; an empty lane sorts after every full one.
module spg_compare_exchange #(
  parameter bit DESCENDING = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  in_valid,
  input  logic [62:0] in_first,
  input  logic [62:0] in_second,
  output logic [1:0]  out_valid,
  output logic [62:0] out_first,
  output logic [62:0] out_second
);

  // Sort keys {band, kstep, col, row} of lanes {band, kstep, row, col, value}
  logic [30:0] first_key;
  logic [30:0] second_key;
  logic        swap;

  assign first_key = {in_first[62:56], in_first[43:32], in_first[55:44]};
  assign second_key = {in_second[62:56], in_second[43:32], in_second[55:44]};

  // The valid bits decide before the keys, so an empty lane's unknown key never reaches the select
  if (DESCENDING) begin : g_descending
    assign swap = in_valid[0] & (~in_valid[1] | (second_key > first_key));
  end else begin : g_ascending
    assign swap = in_valid[1] & (~in_valid[0] | (first_key > second_key));
  end

  // Exchange
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 2'b00;
    end else if (swap) begin
      out_valid <= {in_valid[0], in_valid[1]};
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      out_first <= in_second;
      out_second <= in_first;
    end else begin
      out_first <= in_first;
      out_second <= in_second;
    end
  end

endmodule
