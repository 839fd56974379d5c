// Operand bank: one 256x32 macro that either the loader writes or the pair generator reads.
module spg_operand_bank (
  input  logic        clk,
  input  logic        owner_gen,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_addr;

  assign ram_enable = owner_gen ? rd_en : wr_en;
  assign ram_write = ~owner_gen & wr_en;
  assign ram_addr = owner_gen ? rd_addr : wr_addr;

  fakeram7_256x32 u_ram (
    .rd_out  (rd_data),
    .addr_in (ram_addr),
    .we_in   (ram_write),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

endmodule
