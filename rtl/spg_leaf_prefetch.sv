// Leaf prefetch: reads the current region's runs into one queue per merge-tree input. In a pass input i
// walks entry 4g+i of each group g and closes each run with an end mark; in a drain inputs 0 and 1 read
// the even and odd addresses of entry 0. Each bank's read slot goes to an input whose next address lies
// in that bank and whose queue has room, counting reads in flight and a pop in the same cycle, hungry
// inputs first. Read data reaches the queue two cycles after the grant, so three entries keep an input
// streaming, and end marks travel on the same delay.
module spg_leaf_prefetch #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         pass_start,
  input  logic [2:0]   pass_groups,
  input  logic         drain_start,
  input  logic [159:0] entry_end,
  input  logic [15:0]  entry_filled,
  output logic [1:0]   read_enable,
  output logic [15:0]  read_address,
  input  logic [111:0] read_data,
  input  logic [3:0]   pop,
  output logic [3:0]   head_valid,
  output logic [3:0]   head_end,
  output logic [223:0] head_triple
);

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  // Stage kinds
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] READ_EVEN = 2'd1;
  localparam logic [1:0] READ_ODD = 2'd2;
  localparam logic [1:0] MARK = 2'd3;

  // Walk mode. Each input has its own copy of the stride, which starts its pointer step.
  logic [3:0] stride_two;
  logic [1:0] last_group;
  logic [9:0] group_one_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      stride_two <= 4'd0;
      last_group <= 2'd0;
    end else if (pass_start) begin
      stride_two <= 4'd0;
      last_group <= 2'(pass_groups - 3'd1);
    end else if (drain_start) begin
      stride_two <= 4'hF;
      last_group <= 2'd0;
    end
  end

  // Entries 0..3 take the pass output from the first cycle on, so we keep the end of entry 3 as the
  // start of entry 4.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      group_one_start <= entry_end[39:30];
    end
  end

  // Input state
  logic [3:0]             active;
  logic [3:0]             more;
  logic [1:0]             group [4];
  logic [9:0]             pointer [4];
  logic [9:0]             last_address [4];
  logic [CREDIT_BITS-1:0] used [4];
  logic [1:0]             stage1 [4];
  logic [1:0]             stage2 [4];

  // Requests. An input with a full queue may still read in the cycle its head is popped. Such late
  // requests come last in the bank arbitration, so the pop from the tree reaches only the final select.
  logic [3:0] early_read;
  logic [3:0] late_read;
  logic [3:0] want_mark;
  logic [3:0] finished;
  logic [3:0] hungry;
  logic [3:0] early_candidate [2];
  logic [3:0] late_candidate [2];
  logic [3:0] grant [2];
  logic [3:0] grant_read;

  for (genvar i = 0; i < 4; i++) begin : g_request
    logic room;
    logic full;

    assign room = (used[i] < CREDIT_BITS'(DEPTH));
    assign full = (used[i] == CREDIT_BITS'(DEPTH));
    assign early_read[i] = active[i] & room & more[i];
    assign late_read[i] = active[i] & full & more[i] & pop[i];
    assign want_mark[i] = active[i] & room & ~more[i] & ~stride_two[i];
    assign finished[i] = active[i] & ~more[i] & stride_two[i];
    assign hungry[i] = (used[i] < CREDIT_BITS'(2));
    assign early_candidate[0][i] = early_read[i] & ~pointer[i][0];
    assign early_candidate[1][i] = early_read[i] & pointer[i][0];
    assign late_candidate[0][i] = late_read[i] & ~pointer[i][0];
    assign late_candidate[1][i] = late_read[i] & pointer[i][0];
  end

  // Bank arbitration: hungry inputs, then the others, then late requests, each by input number
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [11:0] order;
    logic [11:0] seen;
    logic [11:0] first;

    assign order = {late_candidate[b], early_candidate[b] & ~hungry, early_candidate[b] & hungry};
    assign seen[0] = 1'b0;

    for (genvar n = 1; n < 12; n++) begin : g_seen
      assign seen[n] = seen[n-1] | order[n-1];
    end

    assign first = order & ~seen;
    assign grant[b] = first[3:0] | first[7:4] | first[11:8];
    assign read_enable[b] = (order != 12'd0);

    always_comb begin
      read_address[8*b +: 8] = 8'd0;
      for (int i = 0; i < 4; i++) begin
        if (grant[b][i]) begin
          read_address[8*b +: 8] = pointer[i][8:1];
        end
      end
    end
  end

  assign grant_read = grant[0] | grant[1];

  // Input walk. An input keeps the address of its last read, found when its run is loaded, so that
  // the test for more reads after a grant is an equality with the pointer, and it takes the emptiness
  // of a new run from the directory's flags. In a drain the last read is the last address of the
  // input's parity in entry 0.
  for (genvar i = 0; i < 4; i++) begin : g_input
    logic [9:0] first_start;
    logic [9:0] next_start;
    logic [9:0] next_end;
    logic       next_filled;
    logic [9:0] drain_stop;
    logic [9:0] stop;
    logic [9:0] last_next;

    // Entry i, then entry 4(g+1)+i at the end of group g
    if (i == 0) begin : g_first
      assign first_start = 10'd0;
    end else begin : g_later
      assign first_start = entry_end[10*(i-1) +: 10];
    end

    always_comb begin
      case (group[i])
        2'd0: next_end = entry_end[10*(4+i) +: 10];
        2'd1: next_end = entry_end[10*(8+i) +: 10];
        default: next_end = entry_end[10*(12+i) +: 10];
      endcase
    end

    always_comb begin
      case (group[i])
        2'd0: next_filled = entry_filled[4+i];
        2'd1: next_filled = entry_filled[8+i];
        default: next_filled = entry_filled[12+i];
      endcase
    end

    if (i < 2) begin : g_drain_stop
      assign drain_stop = entry_end[9:0] + {9'd0, entry_end[0] ^ 1'(i)};
    end else begin : g_no_drain
      assign drain_stop = entry_end[9:0];
    end

    always_comb begin
      if (pass_start) begin
        stop = entry_end[10*i +: 10];
      end else if (drain_start) begin
        stop = drain_stop;
      end else begin
        stop = next_end;
      end
    end

    assign last_next = stop - ((~pass_start & drain_start) ? 10'd2 : 10'd1);

    if (i == 0) begin : g_next_first
      always_comb begin
        case (group[i])
          2'd0: next_start = group_one_start;
          2'd1: next_start = entry_end[70 +: 10];
          default: next_start = entry_end[110 +: 10];
        endcase
      end
    end else begin : g_next_later
      always_comb begin
        case (group[i])
          2'd0: next_start = entry_end[10*(3+i) +: 10];
          2'd1: next_start = entry_end[10*(7+i) +: 10];
          default: next_start = entry_end[10*(11+i) +: 10];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        active[i] <= 1'b0;
      end else if (pass_start) begin
        active[i] <= 1'b1;
      end else if (drain_start) begin
        active[i] <= (i < 2);
      end else if (finished[i] | (want_mark[i] & (group[i] == last_group))) begin
        active[i] <= 1'b0;
      end
    end

    // Next address: a step of two keeps the parity and carries into the word address
    logic       word_carry;
    logic [9:0] stepped;

    assign word_carry = stride_two[i] | pointer[i][0];
    assign stepped = {pointer[i][9:1] + {8'd0, word_carry}, pointer[i][0] ^ ~stride_two[i]};

    always_ff @(posedge clk) begin
      if (rst) begin
        group[i] <= 2'd0;
        more[i] <= 1'b0;
      end else if (pass_start) begin
        group[i] <= 2'd0;
        more[i] <= entry_filled[i];
      end else if (drain_start) begin
        group[i] <= 2'd0;
        more[i] <= (10'(i) < entry_end[9:0]);
      end else if (grant_read[i]) begin
        more[i] <= (pointer[i] != last_address[i]);
      end else if (want_mark[i] & (group[i] != last_group)) begin
        group[i] <= group[i] + 2'd1;
        more[i] <= next_filled;
      end
    end

    always_ff @(posedge clk) begin
      if (pass_start) begin
        pointer[i] <= first_start;
        last_address[i] <= last_next;
      end else if (drain_start) begin
        pointer[i] <= 10'(i);
        last_address[i] <= last_next;
      end else if (grant_read[i]) begin
        pointer[i] <= stepped;
      end else if (want_mark[i] & (group[i] != last_group)) begin
        pointer[i] <= next_start;
        last_address[i] <= last_next;
      end
    end

    // Read pipeline and credits
    logic [1:0]  kind;
    logic        push;
    logic [55:0] push_triple;

    always_comb begin
      if (grant_read[i]) begin
        kind = pointer[i][0] ? READ_ODD : READ_EVEN;
      end else if (want_mark[i]) begin
        kind = MARK;
      end else begin
        kind = NONE;
      end
    end

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        stage1[i] <= NONE;
        stage2[i] <= NONE;
        used[i] <= '0;
      end else begin
        stage1[i] <= kind;
        stage2[i] <= stage1[i];
        case ({kind != NONE, pop[i]})
          2'b10: used[i] <= used[i] + CREDIT_BITS'(1);
          2'b01: used[i] <= used[i] - CREDIT_BITS'(1);
          default: used[i] <= used[i];
        endcase
      end
    end

    assign push = (stage2[i] != NONE);
    assign push_triple = (stage2[i] == READ_ODD) ? read_data[111:56] : read_data[55:0];

    spg_prefetch_queue #(.DEPTH(DEPTH)) u_queue (
      .clk         (clk),
      .rst         (rst),
      .clear       (clear),
      .push        (push),
      .push_end    (stage2[i] == MARK),
      .push_triple (push_triple),
      .pop         (pop[i]),
      .head_valid  (head_valid[i]),
      .head_end    (head_end[i]),
      .head_triple (head_triple[56*i +: 56])
    );
  end

endmodule
