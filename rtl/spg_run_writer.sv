// Run writer: appends triples at the write pointer, alternating between the two banks of the written
// region. In the product phase it takes up to two products a cycle from the transport register, in a
// pass one folded triple a cycle into the other region from address 0. It counts group ends and flags
// the end of the pass's last group.
module spg_run_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_start,
  input  logic         pass_start,
  input  logic [2:0]   pass_groups,
  input  logic [1:0]   in_valid,
  input  logic [7:0]   in_kstep,
  input  logic [111:0] in_triple,
  input  logic         fold_valid,
  input  logic         fold_has_triple,
  input  logic         fold_group_end,
  input  logic [55:0]  fold_triple,
  output logic [1:0]   write_enable,
  output logic [15:0]  write_address,
  output logic [111:0] write_data,
  output logic [1:0]   append_valid,
  output logic [7:0]   append_entry,
  output logic [9:0]   write_pointer,
  output logic         pass_done
);

  // Transport register
  logic [1:0]   product_valid;
  logic [7:0]   product_kstep;
  logic [111:0] product_triple;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      product_valid <= 2'b00;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_kstep <= in_kstep;
    product_triple <= in_triple;
  end

  // Pass groups
  logic [1:0] group;
  logic [1:0] last_group;

  always_ff @(posedge clk) begin
    if (rst | job_start | pass_start) begin
      group <= 2'd0;
    end else if (fold_valid & fold_group_end) begin
      group <= group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_group <= 2'd0;
    end else if (pass_start) begin
      last_group <= 2'(pass_groups - 3'd1);
    end
  end

  assign pass_done = fold_valid & fold_group_end & (group == last_group);

  // Slots at the pointer and the next address
  logic        first_valid;
  logic        second_valid;
  logic [55:0] first_triple;
  logic [3:0]  first_entry;
  logic [7:0]  next_word;

  assign first_valid = (fold_valid & fold_has_triple) | product_valid[0];
  assign second_valid = product_valid[1];
  assign first_triple = fold_valid ? fold_triple : product_triple[55:0];
  assign first_entry = fold_valid ? {2'b00, group} : product_kstep[3:0];
  assign next_word = write_pointer[8:1] + {7'd0, write_pointer[0]};

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic first_here;

    assign first_here = (write_pointer[0] == p);
    assign write_enable[p] = first_here ? first_valid : second_valid;
    assign write_address[8*p +: 8] = first_here ? write_pointer[8:1] : next_word;
    assign write_data[56*p +: 56] = first_here ? first_triple : product_triple[111:56];
  end

  assign append_valid = {second_valid, first_valid};
  assign append_entry = {product_kstep[7:4], first_entry};

  // Write pointer
  always_ff @(posedge clk) begin
    if (rst | job_start | pass_start) begin
      write_pointer <= 10'd0;
    end else begin
      write_pointer <= write_pointer + {9'd0, first_valid} + {9'd0, second_valid};
    end
  end

endmodule
