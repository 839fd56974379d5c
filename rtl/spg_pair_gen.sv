// Pair generator. It takes the full operand sets in turn and, for each k-step of a set, applies the
// chunk test and then walks the k-step's products onto the eight multiplier lanes. A failed test closes
// the chunk: we raise chunk_req and wait for the merge passes before testing the k-step again, and a
// k-step that fails with an empty chunk ends the job with the capacity error. The last chunk of a set
// is closed before the set is released to the loader.
module spg_pair_gen #(
  parameter int E = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  job_start,
  input  logic                  abort,
  input  logic [13*(E-1)-1:0]   band_limit,

  input  logic [1:0]            set_full,
  input  logic [7:0]            set_ksteps,
  input  logic [1:0]            set_last,
  output logic [1:0]            set_release,
  input  logic [2*15*11-1:0]    rec_a_count,
  input  logic [2*15*10-1:0]    rec_b_count,
  input  logic [2*15*E*11-1:0]  rec_band_count,

  output logic                  read_set,
  output logic [3:0]            a_rd_en,
  output logic [31:0]           a_rd_addr,
  input  logic [255:0]          a_rd_data,
  output logic [1:0]            b_rd_en,
  output logic [15:0]           b_rd_addr,
  input  logic [127:0]          b_rd_data,

  input  logic [10*E-1:0]       acc_len,
  output logic                  chunk_req,
  output logic [3:0]            chunk_ksteps,
  input  logic                  chunk_done,
  output logic                  job_end,
  output logic                  error,
  output logic [3:0]            error_code,

  output logic [7:0]            lane_valid,
  output logic [127:0]          lane_a,
  output logic [127:0]          lane_b,
  output logic [95:0]           lane_row,
  output logic [95:0]           lane_col,
  output logic [23:0]           lane_band,
  output logic [31:0]           lane_kstep
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_WAIT_SET = 3'd1;
  localparam logic [2:0] STATE_TEST = 3'd2;
  localparam logic [2:0] STATE_WALK = 3'd3;
  localparam logic [2:0] STATE_SET_END = 3'd4;
  localparam logic [2:0] STATE_CHUNK = 3'd5;
  localparam logic [2:0] STATE_RELEASE = 3'd6;
  localparam logic [2:0] STATE_FINISH = 3'd7;

  logic [2:0]  state;
  logic        current_set;
  logic [3:0]  set_total;
  logic        set_is_last;
  logic [3:0]  kstep;
  logic [9:0]  a_base;
  logic [8:0]  b_base;
  logic        chunk_then_release;

  // Chunk test
  logic        prepare;
  logic        rewind;
  logic        join_chunk;
  logic        test_ready;
  logic [10:0] test_a_count;
  logic [9:0]  test_b_count;
  logic [1:0]  test_mode;
  logic        test_fail;
  logic [3:0]  chunk_count;
  logic        walk_start;
  logic        walk_busy;
  logic        kstep_empty;

  spg_chunk_check #(.E(E)) u_chunk_check (
    .clk            (clk),
    .rst            (rst),
    .clear          (job_start | abort),
    .rewind         (rewind),
    .rewind_set     (~current_set),
    .prepare        (prepare),
    .rec_a_count    (rec_a_count),
    .rec_b_count    (rec_b_count),
    .rec_band_count (rec_band_count),
    .join_chunk     (join_chunk),
    .reload         (chunk_done & (state == STATE_CHUNK)),
    .acc_len        (acc_len),
    .ready          (test_ready),
    .a_count        (test_a_count),
    .b_count        (test_b_count),
    .mode           (test_mode),
    .fail           (test_fail),
    .chunk_ksteps   (chunk_count)
  );

  // Control
  assign kstep_empty = (test_a_count == 11'd0) | (test_b_count == 10'd0);
  assign join_chunk = (state == STATE_TEST) & test_ready & ~test_fail & ~abort;
  assign walk_start = join_chunk & ~kstep_empty;

  // The chunk test takes records in order: k-step 0 when a set arrives, the next one as a k-step joins
  assign prepare = ((state == STATE_WAIT_SET) & set_full[current_set] & (set_ksteps[4*current_set +: 4] != 4'd0))
                 | (join_chunk & (kstep + 4'd1 < set_total));
  assign rewind = (state == STATE_RELEASE) & ~set_is_last;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      state <= STATE_IDLE;
      current_set <= 1'b0;
      chunk_req <= 1'b0;
      set_release <= 2'b00;
      job_end <= 1'b0;
      error <= 1'b0;
    end else if (job_start) begin
      state <= STATE_WAIT_SET;
      current_set <= 1'b0;
      chunk_req <= 1'b0;
      set_release <= 2'b00;
      job_end <= 1'b0;
      error <= 1'b0;
    end else begin
      set_release <= 2'b00;
      job_end <= 1'b0;
      error <= 1'b0;
      case (state)
        STATE_WAIT_SET: begin
          if (set_full[current_set]) begin
            set_total <= set_ksteps[4*current_set +: 4];
            set_is_last <= set_last[current_set];
            kstep <= 4'd0;
            a_base <= 10'd0;
            b_base <= 9'd0;
            if (set_ksteps[4*current_set +: 4] == 4'd0) begin
              state <= STATE_RELEASE;
            end else begin
              state <= STATE_TEST;
            end
          end
        end
        STATE_TEST: begin
          if (test_ready) begin
            if (test_fail & (chunk_count == 4'd0)) begin
              error <= 1'b1;
              state <= STATE_IDLE;
            end else if (test_fail) begin
              chunk_req <= 1'b1;
              chunk_then_release <= 1'b0;
              state <= STATE_CHUNK;
            end else begin
              kstep <= kstep + 4'd1;
              a_base <= a_base + test_a_count[9:0];
              b_base <= b_base + test_b_count[8:0];
              state <= STATE_WALK;
            end
          end
        end
        STATE_WALK: begin
          if (~walk_busy) begin
            if (kstep == set_total) begin
              state <= STATE_SET_END;
            end else begin
              state <= STATE_TEST;
            end
          end
        end
        STATE_SET_END: begin
          if (chunk_count != 4'd0) begin
            chunk_req <= 1'b1;
            chunk_then_release <= 1'b1;
            state <= STATE_CHUNK;
          end else begin
            state <= STATE_RELEASE;
          end
        end
        STATE_CHUNK: begin
          if (chunk_done) begin
            chunk_req <= 1'b0;
            if (chunk_then_release) begin
              state <= STATE_RELEASE;
            end else begin
              state <= STATE_TEST;
            end
          end
        end
        STATE_RELEASE: begin
          set_release[current_set] <= 1'b1;
          if (set_is_last) begin
            state <= STATE_FINISH;
          end else begin
            current_set <= ~current_set;
            state <= STATE_WAIT_SET;
          end
        end
        STATE_FINISH: begin
          job_end <= 1'b1;
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign chunk_ksteps = chunk_count;
  assign read_set = current_set;
  assign error_code = 4'd4;

  // Product walk
  spg_pair_walk #(.E(E)) u_walk (
    .clk        (clk),
    .rst        (rst),
    .flush      (abort | job_start),
    .start      (walk_start),
    .mode       (test_mode),
    .a_base     (a_base),
    .a_count    (test_a_count),
    .b_base     (b_base),
    .b_count    (test_b_count),
    .kstep      (chunk_count + 4'd1),
    .band_limit (band_limit),
    .read_set   (current_set),
    .busy       (walk_busy),
    .a_rd_en    (a_rd_en),
    .a_rd_addr  (a_rd_addr),
    .a_rd_data  (a_rd_data),
    .b_rd_en    (b_rd_en),
    .b_rd_addr  (b_rd_addr),
    .b_rd_data  (b_rd_data),
    .lane_valid (lane_valid),
    .lane_a     (lane_a),
    .lane_b     (lane_b),
    .lane_row   (lane_row),
    .lane_col   (lane_col),
    .lane_band  (lane_band),
    .lane_kstep (lane_kstep)
  );

endmodule
