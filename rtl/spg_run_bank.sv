// Run bank: one fakeram_256x64 with its read data registered beside the pins.
module spg_run_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [55:0] write_data,
  output logic [55:0] read_data
);

  logic [55:0] ram_read;
  logic [7:0]  unused_read;

  fakeram_256x64 u_ram (
    .rd_out  ({unused_read, ram_read}),
    .addr_in (address),
    .we_in   (write),
    .wd_in   ({8'h00, write_data}),
    .clk     (clk),
    .ce_in   (enable)
  );

  // Capture stage, kept free of logic so it can sit at the macro
  always_ff @(posedge clk) begin
    read_data <= ram_read;
  end

endmodule
