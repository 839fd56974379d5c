// Two-flop synchronizer for a level crossing between the core and fabric clocks.
module spg_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
