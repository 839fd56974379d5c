// Run bank: one fakeram_256x64; its read data goes straight to the prefetch queue registers.
module spg_run_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [55:0] write_data,
  output logic [55:0] read_data
);

  logic [7:0] unused_read;

  fakeram_256x64 u_ram (
    .rd_out  ({unused_read, read_data}),
    .addr_in (address),
    .we_in   (write),
    .wd_in   ({8'h00, write_data}),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
