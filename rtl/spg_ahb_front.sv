// AHB-Lite slave front of the register file. It captures the address phase and answers OKAY with no
// wait state, except that a write to CONTROL while a start is blocked gets the two-cycle ERROR
// response and is not committed. The captured transfer-valid bit is cleared by the raw fabric
// reset, so a transfer that a reset cuts off is dropped, and ahb_hreadyout stays low until the
// synchronized reset releases, so a transfer that starts as the reset ends is held, not lost.
module spg_ahb_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_async,

  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        start_blocked,
  input  logic [31:0] read_data,
  output logic        address_take,
  output logic [9:0]  word,
  output logic        write_commit
);

  localparam logic [9:0] CONTROL_WORD = 10'd1;

  // Address phase
  logic       transfer_valid;
  logic       transfer_write;
  logic [9:0] transfer_word;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      transfer_valid <= 1'b0;
    end else if (ahb_hready) begin
      transfer_valid <= ahb_hsel & ahb_transfer;
    end
  end

  assign address_take = ahb_hready & ahb_hsel & ahb_transfer;

  always_ff @(posedge clk) begin
    if (address_take) begin
      transfer_write <= ahb_hwrite;
      transfer_word <= ahb_haddr;
    end
  end

  // Refused start: the decision rests on registered state alone, because the write data arrives too
  // late in the cycle to steer ahb_hresp, so any write to CONTROL is refused while a start is blocked.
  logic control_write;
  logic refuse;
  logic error_tail;

  assign control_write = transfer_valid & transfer_write & (transfer_word == CONTROL_WORD);
  assign refuse = control_write & start_blocked & ~error_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_tail <= 1'b0;
    end else begin
      error_tail <= refuse;
    end
  end

  // Response
  assign ahb_hreadyout = ~rst & ~refuse;
  assign ahb_hresp = ~rst & (refuse | error_tail);
  assign ahb_hrdata = (transfer_valid & ~transfer_write) ? read_data : 32'd0;

  // Register access
  assign word = transfer_word;
  assign write_commit = transfer_valid & transfer_write & ahb_hreadyout & ~error_tail;

endmodule
