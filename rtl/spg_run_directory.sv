// Run directory of the current region. Runs are appended in entry order and lie back to back from
// address 0, so each of the sixteen entries keeps only the address just past its run: entry n starts
// where entry n-1 ends, and an append to entry k moves the end of every entry from k up. During a pass
// the output runs take entries 0..3 while entries 4..15 keep the input layout, and empty at its end.
module spg_run_directory (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_start,
  input  logic         pass_start,
  input  logic         pass_busy,
  input  logic         pass_done,
  input  logic [1:0]   append_valid,
  input  logic [7:0]   append_entry,
  input  logic [9:0]   append_pointer,
  output logic [159:0] entry_end
);

  logic [9:0] pointer_one;
  logic [9:0] pointer_two;

  assign pointer_one = append_pointer + 10'd1;
  assign pointer_two = append_pointer + 10'd2;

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
      end else if (pass_done & (j >= 4)) begin
        run_end <= first_covers ? pointer_one : append_pointer;
      end else if (first_covers & ~held) begin
        run_end <= second_covers ? pointer_two : pointer_one;
      end
    end

    assign entry_end[10*j +: 10] = run_end;
  end

endmodule
