// Run directory of the current region. Runs are appended in entry order and lie back to back from
// address 0, so each entry keeps only the address just past its run, and an append to entry k moves the
// end of every entry from k up to the write pointer, which already counts the append. During a pass the
// output runs take entries 0..3 while entries 4..15 keep the input layout, and empty at its end. A flag
// per entry tells whether its run holds anything, so that readers need no compare of two ends.
module spg_run_directory (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_start,
  input  logic         pass_start,
  input  logic         pass_busy,
  input  logic         pass_done,
  input  logic [1:0]   append_valid,
  input  logic [7:0]   append_entry,
  input  logic [9:0]   write_pointer,
  output logic [159:0] entry_end,
  output logic [15:0]  entry_filled
);

  // A first write into an earlier entry than the second one ends one address before the pointer
  logic [9:0] pointer_less_one;

  assign pointer_less_one = write_pointer - 10'd1;

  for (genvar j = 0; j < 16; j++) begin : g_entry
    logic       first_covers;
    logic       second_covers;
    logic       held;
    logic [9:0] run_end;

    assign first_covers = append_valid[0] & (append_entry[3:0] <= j);
    assign second_covers = append_valid[1] & (append_entry[7:4] <= j);
    assign held = pass_busy & (j >= 4);

    always_ff @(posedge clk) begin
      if (rst | job_start | (pass_start & (j < 4))) begin
        run_end <= 10'd0;
      end else if ((pass_done & (j >= 4)) | (first_covers & ~held & (second_covers | ~append_valid[1]))) begin
        run_end <= write_pointer;
      end else if (first_covers & ~held) begin
        run_end <= pointer_less_one;
      end
    end

    assign entry_end[10*j +: 10] = run_end;

    // Run holds a triple
    logic appended;
    logic filled;

    assign appended = (append_valid[0] & (append_entry[3:0] == j))
                    | (append_valid[1] & (append_entry[7:4] == j));

    always_ff @(posedge clk) begin
      if (rst | job_start | (pass_start & (j < 4)) | (pass_done & (j >= 4))) begin
        filled <= 1'b0;
      end else if (appended) begin
        filled <= 1'b1;
      end
    end

    assign entry_filled[j] = filled;
  end

endmodule
