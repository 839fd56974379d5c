// Row band: the number of band limits at or below the row.
module spg_band_lookup #(
  parameter int E = 6
) (
  input  logic [13*(E-1)-1:0] band_limit,
  input  logic [11:0]         row,
  output logic [2:0]          band
);

  always_comb begin
    band = 3'd0;
    for (int b = 0; b < E - 1; b++) begin
      if (band_limit[13*b +: 13] <= {1'b0, row}) begin
        band = band + 3'd1;
      end
    end
  end

endmodule
