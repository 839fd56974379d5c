// Two-way node of the merge tree. Each cycle it moves the head with the smaller key (column, then row)
// into its output buffer and pops that input, input a first on equal keys. An end-of-run mark leaves
// only when both inputs show one, so runs of consecutive groups never mix. A leaf has two buffer slots
// and pushes only into a free one, so its parent's pop stays off the prefetch paths. The root has one
// slot, refilled in the cycle the fold unit takes it.
module spg_merge_node #(
  parameter int WIDTH = 58,
  parameter int SLOTS = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             a_valid,
  input  logic             a_end,
  input  logic [WIDTH-1:0] a_data,
  output logic             a_pop,
  input  logic             b_valid,
  input  logic             b_end,
  input  logic [WIDTH-1:0] b_data,
  output logic             b_pop,
  output logic             out_valid,
  output logic             out_end,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  // Selection
  logic             room;
  logic             both;
  logic             a_first;
  logic             push;
  logic             push_end;
  logic [WIDTH-1:0] push_data;

  assign both = a_valid & b_valid;
  assign a_first = b_end | (~a_end & ({a_data[43:32], a_data[55:44]} <= {b_data[43:32], b_data[55:44]}));
  assign push = room & both;
  assign push_end = a_end & b_end;
  assign push_data = a_first ? a_data : b_data;
  assign a_pop = push & (a_first | push_end);
  assign b_pop = push & (~a_first | push_end);

  // Output buffer
  logic             first_valid;
  logic             first_end;
  logic [WIDTH-1:0] first_data;

  assign out_valid = first_valid;
  assign out_end = first_end;
  assign out_data = first_data;

  if (SLOTS == 1) begin : g_one
    assign room = ~first_valid | out_pop;

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        first_valid <= 1'b0;
      end else begin
        first_valid <= push | (first_valid & ~out_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        first_end <= push_end;
        first_data <= push_data;
      end
    end
  end else begin : g_two
    logic             second_valid;
    logic             second_end;
    logic [WIDTH-1:0] second_data;
    logic             to_first;

    assign room = ~second_valid;
    assign to_first = ~first_valid | (out_pop & ~second_valid);

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        first_valid <= push | second_valid | (first_valid & ~out_pop);
        second_valid <= (push & ~to_first) | (second_valid & ~out_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push & to_first) begin
        first_end <= push_end;
        first_data <= push_data;
      end else if (out_pop) begin
        first_end <= second_end;
        first_data <= second_data;
      end
      if (push & ~to_first) begin
        second_end <= push_end;
        second_data <= push_data;
      end
    end
  end

endmodule
