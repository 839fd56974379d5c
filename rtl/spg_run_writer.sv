// Run writer: appends triples at the write pointer, alternating between the two banks of the written
// region. It takes up to two products a cycle as they arrive, and in a pass one folded triple a cycle
// for the other region from address 0. The directory hears of each write a cycle later, so the pass
// ends in the cycle after the last group's end mark, when the directory holds the new layout.
module spg_run_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_start,
  input  logic         pass_start,
  input  logic [2:0]   pass_groups,
  input  logic         pass_busy,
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

  // Pass groups; fold output left over from a pass that a new job cut short is dropped
  logic       folding;
  logic [1:0] group;
  logic [1:0] last_group;

  assign folding = fold_valid & pass_busy;

  always_ff @(posedge clk) begin
    if (rst | job_start | pass_start) begin
      group <= 2'd0;
    end else if (folding & fold_group_end) begin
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

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= folding & fold_group_end & (group == last_group);
    end
  end

  // Slots at the pointer and the next address
  logic       first_valid;
  logic       second_valid;
  logic [3:0] first_entry;
  logic [7:0] next_word;

  assign first_valid = (folding & fold_has_triple) | in_valid[0];
  assign second_valid = in_valid[1];
  assign first_entry = folding ? {2'b00, group} : in_kstep[3:0];
  assign next_word = write_pointer[8:1] + {7'd0, write_pointer[0]};

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic first_here;

    assign first_here = (write_pointer[0] == p);
    assign write_enable[p] = first_here ? first_valid : second_valid;
    assign write_address[8*p +: 8] = first_here ? write_pointer[8:1] : next_word;

    always_comb begin
      if (~first_here) begin
        write_data[56*p +: 56] = in_triple[111:56];
      end else if (folding) begin
        write_data[56*p +: 56] = fold_triple;
      end else begin
        write_data[56*p +: 56] = in_triple[55:0];
      end
    end
  end

  // Write pointer
  always_ff @(posedge clk) begin
    if (rst | job_start | pass_start) begin
      write_pointer <= 10'd0;
    end else begin
      write_pointer <= write_pointer + {9'd0, first_valid} + {9'd0, second_valid};
    end
  end

  // Writes for the directory
  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      append_valid <= 2'b00;
    end else begin
      append_valid <= {second_valid, first_valid};
    end
  end

  always_ff @(posedge clk) begin
    append_entry <= {in_kstep[7:4], first_entry};
  end

endmodule
