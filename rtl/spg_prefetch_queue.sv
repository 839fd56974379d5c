// Prefetch queue of one merge-tree input: a head register that the tree compares directly, behind it a
// small circular body. Entries are triples or end-of-run marks. The prefetch pushes only with a credit,
// so the queue never overflows.
module spg_prefetch_queue #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        push,
  input  logic        push_end,
  input  logic [55:0] push_triple,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_end,
  output logic [55:0] head_triple
);

  localparam int BODY = DEPTH - 1;
  localparam int POINTER_BITS = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [56:0]             body [BODY];

  // Moves
  logic head_from_push;
  logic head_from_body;
  logic body_write;

  assign head_from_push = push & ((count == '0) | (pop & (count == COUNT_BITS'(1))));
  assign head_from_body = pop & (count > COUNT_BITS'(1));
  assign body_write = push & ~head_from_push;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (head_from_body) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (body_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // Head and body
  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_end <= push_end;
      head_triple <= push_triple;
    end else if (head_from_body) begin
      {head_end, head_triple} <= body[read_pointer];
    end
    if (body_write) begin
      body[write_pointer] <= {push_end, push_triple};
    end
  end

  assign head_valid = (count != '0);

  assert property (@(posedge clk) disable iff (rst) ~(push & (count == COUNT_BITS'(DEPTH))));

endmodule
