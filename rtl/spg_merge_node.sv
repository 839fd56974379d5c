// Two-way node of the merge tree. Each cycle it moves the head with the smaller key (column, then row)
// into a two-entry output buffer and pops that input; on equal keys input a goes first. An end-of-run
// mark leaves only when both inputs show one, so runs of consecutive groups never mix. The node pushes
// only when its buffer has room, which keeps the ready path inside the node.
module spg_merge_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        a_valid,
  input  logic        a_end,
  input  logic [57:0] a_data,
  output logic        a_pop,
  input  logic        b_valid,
  input  logic        b_end,
  input  logic [57:0] b_data,
  output logic        b_pop,
  output logic        out_valid,
  output logic        out_end,
  output logic [57:0] out_data,
  input  logic        out_pop
);

  // Output buffer
  logic [1:0]  count;
  logic        first_end;
  logic [57:0] first_data;
  logic        second_end;
  logic [57:0] second_data;

  // Selection
  logic        room;
  logic        both;
  logic        a_first;
  logic        push;
  logic        push_end;
  logic [57:0] push_data;

  assign room = (count != 2'd2);
  assign both = a_valid & b_valid;
  assign a_first = b_end | (~a_end & ({a_data[43:32], a_data[55:44]} <= {b_data[43:32], b_data[55:44]}));
  assign push = room & both;
  assign push_end = a_end & b_end;
  assign push_data = a_first ? a_data : b_data;
  assign a_pop = push & (a_first | push_end);
  assign b_pop = push & (~a_first | push_end);

  // Buffer update
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push & ((count == 2'd0) | (out_pop & (count == 2'd1)))) begin
      first_end <= push_end;
      first_data <= push_data;
    end else if (out_pop) begin
      first_end <= second_end;
      first_data <= second_data;
    end
    if (push & ~((count == 2'd0) | (out_pop & (count == 2'd1)))) begin
      second_end <= push_end;
      second_data <= push_data;
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_end = first_end;
  assign out_data = first_data;

endmodule
