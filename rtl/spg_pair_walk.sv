// Product walk of one k-step, column-major: for each B entry in ascending column, every A entry in
// ascending row. Reads fill a queue of A groups (four entries, one from each A bank, each with its row
// band) and a queue of B pairs, and the issue stage puts up to eight products a cycle on the lanes, at
// most two of one band. A column of up to eight entries stays at the head of the A queue and meets one B
// entry a cycle, or two when it has at most four entries and no two in one band; a longer or crowded
// column streams past each B entry a group at a time, as far as the two-per-band rule allows.
module spg_pair_walk #(
  parameter int E = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic                 start,
  input  logic [1:0]           mode,
  input  logic [9:0]           a_base,
  input  logic [10:0]          a_count,
  input  logic [8:0]           b_base,
  input  logic [9:0]           b_count,
  input  logic [3:0]           kstep,
  input  logic [13*(E-1)-1:0]  band_limit,
  input  logic                 read_set,
  output logic                 busy,

  output logic [3:0]           a_rd_en,
  output logic [31:0]          a_rd_addr,
  input  logic [255:0]         a_rd_data,
  output logic [1:0]           b_rd_en,
  output logic [15:0]          b_rd_addr,
  input  logic [127:0]         b_rd_data,

  output logic [7:0]           lane_valid,
  output logic [127:0]         lane_a,
  output logic [127:0]         lane_b,
  output logic [95:0]          lane_row,
  output logic [95:0]          lane_col,
  output logic [23:0]          lane_band,
  output logic [31:0]          lane_kstep
);

  localparam logic [1:0] MODE_STREAM = 2'd0;
  localparam logic [1:0] MODE_COLUMN = 2'd1;
  localparam logic [1:0] MODE_PAIR = 2'd2;

  logic reset_walk;

  assign reset_walk = rst | flush | start;

  // Walk parameters
  logic [1:0]  walk_mode;
  logic [9:0]  walk_a_base;
  logic [10:0] walk_a_count;
  logic [3:0]  walk_kstep;

  always_ff @(posedge clk) begin
    if (start) begin
      walk_mode <= mode;
      walk_a_base <= a_base;
      walk_a_count <= a_count;
      walk_kstep <= kstep;
    end
  end

  // Queue pops and credits, settled by the issue stage below
  logic       a_pop;
  logic       b_pop;
  logic [2:0] a_credit;
  logic [2:0] b_credit;
  logic       a_fire;
  logic       b_fire;

  // A reads: one group of up to four consecutive entries a cycle
  logic        a_reading;
  logic [9:0]  a_pointer;
  logic [10:0] a_left;
  logic [9:0]  a_columns;
  logic        a_column_last;
  logic        a_walk_last;

  assign a_fire = a_reading & ((a_credit != 3'd4) | a_pop);
  assign a_column_last = a_left <= 11'd4;
  assign a_walk_last = a_column_last & (a_columns == 10'd1);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      a_reading <= 1'b0;
    end else if (start) begin
      a_reading <= 1'b1;
      a_pointer <= a_base;
      a_left <= a_count;
      a_columns <= (mode == MODE_STREAM) ? b_count : 10'd1;
    end else if (a_fire) begin
      if (a_column_last) begin
        a_reading <= ~a_walk_last;
        a_columns <= a_columns - 10'd1;
        a_pointer <= walk_a_base;
        a_left <= walk_a_count;
      end else begin
        a_pointer <= a_pointer + 10'd4;
        a_left <= a_left - 11'd4;
      end
    end
  end

  // A read port and tags
  logic       a_tag0_valid;
  logic [1:0] a_tag0_rotate;
  logic [2:0] a_tag0_count;
  logic       a_tag0_column_last;
  logic       a_tag0_walk_last;
  logic       a_tag1_valid;
  logic [1:0] a_tag1_rotate;
  logic [2:0] a_tag1_count;
  logic       a_tag1_column_last;
  logic       a_tag1_walk_last;
  logic       a_tag2_valid;
  logic [1:0] a_tag2_rotate;
  logic [2:0] a_tag2_count;
  logic       a_tag2_column_last;
  logic       a_tag2_walk_last;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      a_rd_en <= 4'd0;
      a_tag0_valid <= 1'b0;
      a_tag1_valid <= 1'b0;
      a_tag2_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        a_rd_en[i] <= a_fire & ({9'd0, 2'(2'(i) - a_pointer[1:0])} < a_left);
      end
      a_tag0_valid <= a_fire;
      a_tag1_valid <= a_tag0_valid;
      a_tag2_valid <= a_tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      a_rd_addr[8*i +: 8] <= a_pointer[9:2] + {7'd0, 2'(i) < a_pointer[1:0]};
    end
    a_tag0_rotate <= a_pointer[1:0];
    a_tag0_count <= a_column_last ? a_left[2:0] : 3'd4;
    a_tag0_column_last <= a_column_last;
    a_tag0_walk_last <= a_walk_last;
    a_tag1_rotate <= a_tag0_rotate;
    a_tag1_count <= a_tag0_count;
    a_tag1_column_last <= a_tag0_column_last;
    a_tag1_walk_last <= a_tag0_walk_last;
    a_tag2_rotate <= a_tag1_rotate;
    a_tag2_count <= a_tag1_count;
    a_tag2_column_last <= a_tag1_column_last;
    a_tag2_walk_last <= a_tag1_walk_last;
  end

  // B reads: two consecutive entries a cycle
  logic       b_reading;
  logic [8:0] b_pointer;
  logic [9:0] b_left;

  assign b_fire = b_reading & ((b_credit != 3'd4) | b_pop);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      b_reading <= 1'b0;
    end else if (start) begin
      b_reading <= 1'b1;
      b_pointer <= b_base;
      b_left <= b_count;
    end else if (b_fire) begin
      b_reading <= b_left > 10'd2;
      b_pointer <= b_pointer + 9'd2;
      b_left <= b_left - 10'd2;
    end
  end

  // B read port and tags
  logic b_tag0_valid;
  logic b_tag0_rotate;
  logic b_tag0_pair;
  logic b_tag0_last;
  logic b_tag1_valid;
  logic b_tag1_rotate;
  logic b_tag1_pair;
  logic b_tag1_last;
  logic b_tag2_valid;
  logic b_tag2_rotate;
  logic b_tag2_pair;
  logic b_tag2_last;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      b_rd_en <= 2'd0;
      b_tag0_valid <= 1'b0;
      b_tag1_valid <= 1'b0;
      b_tag2_valid <= 1'b0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        b_rd_en[j] <= b_fire & ((b_pointer[0] == 1'(j)) | (b_left >= 10'd2));
      end
      b_tag0_valid <= b_fire;
      b_tag1_valid <= b_tag0_valid;
      b_tag2_valid <= b_tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_rd_addr[7:0] <= b_pointer[8:1] + {7'd0, b_pointer[0]};
    b_rd_addr[15:8] <= b_pointer[8:1];
    b_tag0_rotate <= b_pointer[0];
    b_tag0_pair <= b_left >= 10'd2;
    b_tag0_last <= b_left <= 10'd2;
    b_tag1_rotate <= b_tag0_rotate;
    b_tag1_pair <= b_tag0_pair;
    b_tag1_last <= b_tag0_last;
    b_tag2_rotate <= b_tag1_rotate;
    b_tag2_pair <= b_tag1_pair;
    b_tag2_last <= b_tag1_last;
  end

  // Read data registers
  logic [3:0][27:0] a_raw;
  logic [1:0][27:0] b_raw;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      a_raw[i] <= a_rd_data[128*read_set + 32*i +: 28];
    end
    for (int j = 0; j < 2; j++) begin
      b_raw[j] <= b_rd_data[64*read_set + 32*j +: 28];
    end
  end

  // Group assembly: each bank's band, then the entries turned into column order
  logic [3:0][2:0]  raw_band;
  logic [3:0][27:0] push_entry;
  logic [3:0][2:0]  push_band;

  for (genvar i = 0; i < 4; i++) begin : g_raw_band
    spg_band_lookup #(.E(E)) u_band (
      .band_limit (band_limit),
      .row        (a_raw[i][27:16]),
      .band       (raw_band[i])
    );
  end

  for (genvar w = 0; w < 4; w++) begin : g_push
    logic [1:0] bank;

    assign bank = a_tag2_rotate + 2'(w);
    assign push_entry[w] = a_raw[bank];
    assign push_band[w] = raw_band[bank];
  end

  // A queue, four groups
  logic [3:0][3:0][27:0] a_queue_entry;
  logic [3:0][3:0][2:0]  a_queue_band;
  logic [3:0][2:0]       a_queue_count;
  logic [3:0]            a_queue_column_last;
  logic [3:0]            a_queue_walk_last;
  logic [1:0]            a_write_index;
  logic [1:0]            a_read_index;
  logic [2:0]            a_fill;
  logic                  a_push;

  assign a_push = a_tag2_valid;

  always_ff @(posedge clk) begin
    if (reset_walk) begin
      a_write_index <= 2'd0;
      a_read_index <= 2'd0;
      a_fill <= 3'd0;
      a_credit <= 3'd0;
    end else begin
      a_write_index <= a_write_index + {1'b0, a_push};
      a_read_index <= a_read_index + {1'b0, a_pop};
      a_fill <= a_fill + {2'd0, a_push} - {2'd0, a_pop};
      a_credit <= a_credit + {2'd0, a_fire} - {2'd0, a_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (a_push) begin
      a_queue_entry[a_write_index] <= push_entry;
      a_queue_band[a_write_index] <= push_band;
      a_queue_count[a_write_index] <= a_tag2_count;
      a_queue_column_last[a_write_index] <= a_tag2_column_last;
      a_queue_walk_last[a_write_index] <= a_tag2_walk_last;
    end
  end

  // Copy of the head group's control fields, so that the issue decision starts from registers. Both
  // candidates for the next head are formed early and the pop only chooses between them.
  logic [1:0]      a_next_index;
  logic [3:0][2:0] a_stay_band;
  logic [2:0]      a_stay_count;
  logic            a_stay_column_last;
  logic            a_stay_walk_last;
  logic [3:0][2:0] a_move_band;
  logic [2:0]      a_move_count;
  logic            a_move_column_last;
  logic            a_move_walk_last;
  logic [3:0][2:0] head_band;
  logic [2:0]      head_count;
  logic            head_column_last;
  logic            head_walk_last;

  assign a_next_index = a_read_index + 2'd1;

  always_comb begin
    if (a_push & (a_write_index == a_read_index)) begin
      a_stay_band = push_band;
      a_stay_count = a_tag2_count;
      a_stay_column_last = a_tag2_column_last;
      a_stay_walk_last = a_tag2_walk_last;
    end else begin
      a_stay_band = head_band;
      a_stay_count = head_count;
      a_stay_column_last = head_column_last;
      a_stay_walk_last = head_walk_last;
    end
    if (a_push & (a_write_index == a_next_index)) begin
      a_move_band = push_band;
      a_move_count = a_tag2_count;
      a_move_column_last = a_tag2_column_last;
      a_move_walk_last = a_tag2_walk_last;
    end else begin
      a_move_band = a_queue_band[a_next_index];
      a_move_count = a_queue_count[a_next_index];
      a_move_column_last = a_queue_column_last[a_next_index];
      a_move_walk_last = a_queue_walk_last[a_next_index];
    end
  end

  always_ff @(posedge clk) begin
    if (a_pop) begin
      head_band <= a_move_band;
      head_count <= a_move_count;
      head_column_last <= a_move_column_last;
      head_walk_last <= a_move_walk_last;
    end else begin
      head_band <= a_stay_band;
      head_count <= a_stay_count;
      head_column_last <= a_stay_column_last;
      head_walk_last <= a_stay_walk_last;
    end
  end

  // B queue, four pairs
  logic [3:0][1:0][27:0] b_queue_entry;
  logic [3:0]            b_queue_pair;
  logic [3:0]            b_queue_last;
  logic [1:0]            b_write_index;
  logic [1:0]            b_read_index;
  logic [2:0]            b_fill;
  logic                  b_push;

  assign b_push = b_tag2_valid;

  always_ff @(posedge clk) begin
    if (reset_walk) begin
      b_write_index <= 2'd0;
      b_read_index <= 2'd0;
      b_fill <= 3'd0;
      b_credit <= 3'd0;
    end else begin
      b_write_index <= b_write_index + {1'b0, b_push};
      b_read_index <= b_read_index + {1'b0, b_pop};
      b_fill <= b_fill + {2'd0, b_push} - {2'd0, b_pop};
      b_credit <= b_credit + {2'd0, b_fire} - {2'd0, b_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_queue_entry[b_write_index][0] <= b_raw[b_tag2_rotate];
      b_queue_entry[b_write_index][1] <= b_raw[~b_tag2_rotate];
      b_queue_pair[b_write_index] <= b_tag2_pair;
      b_queue_last[b_write_index] <= b_tag2_last;
    end
  end

  // Copy of the head pair's flags, kept like the A head
  logic [1:0] b_next_index;
  logic       b_stay_pair;
  logic       b_stay_last;
  logic       b_move_pair;
  logic       b_move_last;
  logic       b_pair;
  logic       b_last;

  assign b_next_index = b_read_index + 2'd1;
  assign b_stay_pair = (b_push & (b_write_index == b_read_index)) ? b_tag2_pair : b_pair;
  assign b_stay_last = (b_push & (b_write_index == b_read_index)) ? b_tag2_last : b_last;
  assign b_move_pair = (b_push & (b_write_index == b_next_index)) ? b_tag2_pair : b_queue_pair[b_next_index];
  assign b_move_last = (b_push & (b_write_index == b_next_index)) ? b_tag2_last : b_queue_last[b_next_index];

  always_ff @(posedge clk) begin
    if (b_pop) begin
      b_pair <= b_move_pair;
      b_last <= b_move_last;
    end else begin
      b_pair <= b_stay_pair;
      b_last <= b_stay_last;
    end
  end

  // Issue: queue heads
  logic [3:0][27:0] head_entry;
  logic [3:0][27:0] upper_entry;
  logic [3:0][2:0]  upper_band;
  logic [27:0]      b_first;
  logic [27:0]      b_second;
  logic             b_offset;
  logic [27:0]      b_entry;

  assign head_entry = a_queue_entry[a_read_index];
  assign upper_entry = (walk_mode == MODE_PAIR) ? a_queue_entry[0] : a_queue_entry[1];
  assign upper_band = (walk_mode == MODE_PAIR) ? a_queue_band[0] : a_queue_band[1];
  assign b_first = b_queue_entry[b_read_index][0];
  assign b_second = b_queue_entry[b_read_index][1];
  assign b_entry = b_offset ? b_second : b_first;

  // Issue: streaming take, the longest run from the group offset with at most two of one band
  logic [1:0] group_offset;
  logic [3:0] group_live;
  logic [3:0] group_crowded;
  logic [3:0] group_take;
  logic       group_done;
  logic [2:0] group_taken;
  logic       blocked;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      int same;
      group_live[w] = (2'(w) >= group_offset) & (3'(w) < head_count);
      same = 0;
      for (int v = 0; v < w; v++) begin
        if (group_live[v] & (head_band[v] == head_band[w])) begin
          same = same + 1;
        end
      end
      group_crowded[w] = group_live[w] & (same >= 2);
    end
    blocked = 1'b0;
    for (int w = 0; w < 4; w++) begin
      blocked = blocked | group_crowded[w];
      group_take[w] = group_live[w] & ~blocked;
    end
    group_taken = 3'd0;
    for (int w = 0; w < 4; w++) begin
      group_taken = group_taken + {2'd0, group_take[w]};
    end
  end

  assign group_done = ~|(group_live & ~group_take);

  // Issue: step
  logic       column_ready;
  logic       issue;
  logic       slot_end;
  logic       column_end;
  logic       finish;
  logic [7:0] issue_valid;

  assign column_ready = (walk_a_count > 11'd4) ? (a_fill >= 3'd2) : (a_fill != 3'd0);
  assign issue = busy & (b_fill != 3'd0) & ((walk_mode == MODE_STREAM) ? (a_fill != 3'd0) : column_ready);
  assign slot_end = b_offset | ~b_pair;
  assign column_end = group_done & head_column_last;

  always_comb begin
    a_pop = 1'b0;
    b_pop = 1'b0;
    finish = 1'b0;
    issue_valid = 8'd0;
    case (walk_mode)
      MODE_PAIR: begin
        b_pop = issue;
        finish = issue & b_last;
        for (int w = 0; w < 4; w++) begin
          issue_valid[w] = 11'(w) < walk_a_count;
          issue_valid[4 + w] = (11'(w) < walk_a_count) & b_pair;
        end
      end
      MODE_COLUMN: begin
        b_pop = issue & slot_end;
        finish = issue & b_last & slot_end;
        for (int w = 0; w < 8; w++) begin
          issue_valid[w] = 11'(w) < walk_a_count;
        end
      end
      default: begin
        a_pop = issue & group_done;
        b_pop = issue & column_end & slot_end;
        finish = issue & column_end & head_walk_last;
        issue_valid[3:0] = group_take;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_walk) begin
      b_offset <= 1'b0;
      group_offset <= 2'd0;
    end else if (issue) begin
      if (walk_mode == MODE_COLUMN) begin
        b_offset <= ~slot_end;
      end else if ((walk_mode == MODE_STREAM) & column_end) begin
        b_offset <= ~slot_end;
      end
      if (group_done) begin
        group_offset <= 2'd0;
      end else begin
        group_offset <= group_offset + group_taken[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // Lanes
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      lane_valid <= 8'd0;
    end else begin
      lane_valid <= issue_valid & {8{issue}};
    end
  end

  // Lane data loads every cycle: only the valid bits tell a product
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      lane_row[12*w +: 12] <= head_entry[w][27:16];
      lane_a[16*w +: 16] <= head_entry[w][15:0];
      lane_band[3*w +: 3] <= head_band[w];
      lane_col[12*w +: 12] <= b_entry[27:16];
      lane_b[16*w +: 16] <= b_entry[15:0];
      lane_row[12*(4+w) +: 12] <= upper_entry[w][27:16];
      lane_a[16*(4+w) +: 16] <= upper_entry[w][15:0];
      lane_band[3*(4+w) +: 3] <= upper_band[w];
      lane_col[12*(4+w) +: 12] <= (walk_mode == MODE_PAIR) ? b_second[27:16] : b_entry[27:16];
      lane_b[16*(4+w) +: 16] <= (walk_mode == MODE_PAIR) ? b_second[15:0] : b_entry[15:0];
    end
    for (int l = 0; l < 8; l++) begin
      lane_kstep[4*l +: 4] <= walk_kstep;
    end
  end

endmodule
