// Reset synchronizer: asserts with rst_n_in at once and releases two clock edges later.
module spg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan controls the reset straight from the port. The bypass is built from kept kit cells, so that
  // synthesis cannot merge it into the logic that the reset feeds, and test_mode = 0 then cuts the
  // port off at one gate in functional mode.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (second),
    .Y  (rst_n_out)
  );

endmodule
