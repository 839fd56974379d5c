// Result packer: drains the merge engines' final runs in band order and packs the triples densely
// into 8-slot beats of the result stream. The selected engine's word is first captured in a two-word
// queue with no packing logic in front of it, since the drain bus crosses the die; drain_ready is
// raised only when the queue can take a word in flight and one more. From the queue head, words go
// into an 8-slot build buffer, and a full buffer moves to the output beat only when a ninth triple
// arrives, so the tile's last beat is known when it is loaded and carries res_tlast. An errored job
// sends one marked beat instead.
module spg_result_packer #(
  parameter int E = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             pack_start,
  input  logic             pack_error_start,
  input  logic [3:0]       pack_error_code,
  output logic             pack_done,
  output logic [31:0]      pack_count,
  output logic [E-1:0]     drain_start,
  output logic [E-1:0]     drain_ready,
  input  logic [2*E-1:0]   drain_valid,
  input  logic [112*E-1:0] drain_triple,
  input  logic [E-1:0]     drain_last,
  output logic [511:0]     res_tdata,
  output logic [63:0]      res_tkeep,
  output logic             res_tlast,
  output logic             res_tvalid,
  input  logic             res_tready
);

  localparam int SLOTS = 8;
  localparam int COUNT_BITS = $clog2(512 * E + 1);

  typedef enum logic [1:0] {
    STATE_IDLE  = 2'd0,
    STATE_DRAIN = 2'd1,
    STATE_LAST  = 2'd2
  } state_t;

  state_t       state;
  logic         draining;
  logic         error_beat;
  logic [E-1:0] engine_select;
  logic [3:0]   fill;

  // Engine word select
  // drain_ready is one-hot within engine_select, so it both selects and qualifies the valid bits.
  logic [1:0]  arrive_valid;
  logic        arrive_last;
  logic [55:0] arrive_first;
  logic [55:0] arrive_second;

  always_comb begin
    arrive_valid = '0;
    arrive_last = 1'b0;
    arrive_first = '0;
    arrive_second = '0;
    for (int engine = 0; engine < E; engine++) begin
      arrive_valid = arrive_valid | ({2{drain_ready[engine]}} & drain_valid[2*engine +: 2]);
      arrive_last = arrive_last | (drain_ready[engine] & drain_last[engine]);
      arrive_first = arrive_first | ({56{engine_select[engine]}} & drain_triple[112*engine +: 56]);
      arrive_second = arrive_second | ({56{engine_select[engine]}} & drain_triple[112*engine + 56 +: 56]);
    end
  end

  // Capture queue
  // Two entries are written in turn and read in turn. A free entry takes the arriving word in
  // every cycle, so its load enable is its own valid register, and only the entry under the write
  // pointer becomes valid.
  logic [1:0]  entry_valid [2];
  logic [55:0] entry_first [2];
  logic [55:0] entry_second [2];
  logic        write_select;
  logic        read_select;
  logic        last_seen;
  logic        pop;
  logic [1:0]  head_valid;
  logic [55:0] head_first;
  logic [55:0] head_second;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic load;

    assign load = (write_select == 1'(entry)) & ~entry_valid[entry][0];

    always_ff @(posedge clk) begin
      if (~entry_valid[entry][0]) begin
        entry_first[entry] <= arrive_first;
        entry_second[entry] <= arrive_second;
      end
    end

    always_ff @(posedge clk) begin
      if (rst | pack_start | pack_error_start) begin
        entry_valid[entry] <= 2'b00;
      end else if (load) begin
        entry_valid[entry] <= arrive_valid;
      end else if (pop & (read_select == 1'(entry))) begin
        entry_valid[entry] <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pack_start | pack_error_start) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      write_select <= write_select ^ arrive_valid[0];
      read_select <= read_select ^ pop;
      last_seen <= arrive_last;
    end
  end

  assign head_valid = entry_valid[read_select];
  assign head_first = entry_first[read_select];
  assign head_second = entry_second[read_select];

  // drain_ready guards against the queue overflowing
  assert property (@(posedge clk) disable iff (rst) ~(arrive_valid[0] & entry_valid[write_select][0]));

  // Word transfer
  logic [1:0] word_count;
  logic [3:0] total;
  logic       move;
  logic       finish;
  logic       queue_empty;
  logic       queue_full;

  // A word that overflows the build buffer needs a free output beat for the move
  assign pop = head_valid[0] & (~res_tvalid | (fill <= 4'd6) | ((fill == 4'd7) & ~head_valid[1]));
  assign word_count = ~pop ? 2'd0 : head_valid[1] ? 2'd2 : 2'd1;
  assign total = fill + {2'd0, word_count};
  assign move = pop & ((fill == 4'd8) | ((fill == 4'd7) & head_valid[1])) & ~pack_error_start;
  assign queue_empty = ~entry_valid[0][0] & ~entry_valid[1][0];
  assign queue_full = entry_valid[0][0] & entry_valid[1][0];
  assign finish = (state == STATE_DRAIN) & ~draining & queue_empty & ~res_tvalid;

  // Engine sequence
  // We advance on the registered last flag, so the next drain_start comes two cycles after the
  // previous engine's last word.
  logic         draining_next;
  logic [E-1:0] engine_select_next;
  logic [E-1:0] drain_start_next;
  logic [3:0]   fill_next;
  logic         room_next;

  always_comb begin
    draining_next = draining;
    engine_select_next = engine_select;
    drain_start_next = '0;
    if (pack_error_start) begin
      draining_next = 1'b0;
    end else if (pack_start) begin
      draining_next = 1'b1;
      engine_select_next = E'(1);
      drain_start_next = E'(1);
    end else if (last_seen) begin
      if (engine_select[E-1]) begin
        draining_next = 1'b0;
      end else begin
        engine_select_next = engine_select << 1;
        drain_start_next = engine_select << 1;
      end
    end
  end

  always_comb begin
    if (pack_error_start) begin
      fill_next = 4'd1;
    end else if (pack_start | finish) begin
      fill_next = 4'd0;
    end else if (move) begin
      fill_next = total - 4'd8;
    end else begin
      fill_next = total;
    end
  end

  // A word may still arrive in this cycle whenever drain_ready is high, so we count it as queued,
  // which keeps the remote valid bits out of drain_ready. With at most one word queued after this
  // cycle, the queue holds it and the next one even if the head stays. drain_ready stays low in
  // the drain_start cycle, so an engine's word from before its start is never taken.
  logic ready_any;

  assign ready_any = (drain_ready != '0);
  assign room_next = queue_empty | (queue_full ? (pop & ~ready_any) : (pop | ~ready_any));

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      engine_select <= '0;
      drain_start <= '0;
      drain_ready <= '0;
    end else begin
      draining <= draining_next;
      engine_select <= engine_select_next;
      drain_start <= drain_start_next;
      if (draining_next & (drain_start_next == '0) & room_next) begin
        drain_ready <= engine_select_next;
      end else begin
        drain_ready <= '0;
      end
    end
  end

  // Build buffer
  logic [55:0] build_slot [SLOTS];

  // Slots at and above the fill level are free, so they take the head's triples every cycle and
  // only a pop raises the fill. Slots 0 and 1 also take the overflow of a move.
  always_ff @(posedge clk) begin
    if (pack_error_start) begin
      build_slot[0] <= {52'd0, pack_error_code};
    end else if (move) begin
      build_slot[0] <= fill[3] ? head_first : head_second;
    end else if (fill == 4'd0) begin
      build_slot[0] <= head_first;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      build_slot[1] <= head_second;
    end else if (fill == 4'd1) begin
      build_slot[1] <= head_first;
    end else if (fill == 4'd0) begin
      build_slot[1] <= head_second;
    end
  end

  for (genvar slot = 2; slot < SLOTS; slot++) begin : g_build
    always_ff @(posedge clk) begin
      if (fill == 4'(slot)) begin
        build_slot[slot] <= head_first;
      end else if (fill == 4'(slot - 1)) begin
        build_slot[slot] <= head_second;
      end
    end
  end

  // State, fill level and count
  logic [COUNT_BITS-1:0] triple_count;
  logic [1:0]            counted;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      fill <= 4'd0;
      error_beat <= 1'b0;
      triple_count <= '0;
      counted <= 2'd0;
      pack_done <= 1'b0;
    end else begin
      fill <= fill_next;
      counted <= pack_error_start ? 2'd0 : word_count;
      pack_done <= (state == STATE_LAST) & res_tvalid & res_tready;
      if (pack_error_start) begin
        state <= STATE_DRAIN;
        error_beat <= 1'b1;
        triple_count <= '0;
      end else if (pack_start) begin
        state <= STATE_DRAIN;
        error_beat <= 1'b0;
        triple_count <= '0;
      end else begin
        triple_count <= triple_count + COUNT_BITS'(counted);
        if (finish) begin
          state <= STATE_LAST;
        end else if ((state == STATE_LAST) & res_tvalid & res_tready) begin
          state <= STATE_IDLE;
        end
      end
    end
  end

  assign pack_count = 32'(triple_count);

  // Output beat
  logic [55:0]      beat_slot [SLOTS];
  logic [SLOTS-1:0] beat_keep;
  logic             beat_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      beat_keep <= '0;
    end else if (res_tvalid) begin
      res_tvalid <= ~res_tready;
    end else if (move | finish) begin
      res_tvalid <= 1'b1;
      res_tlast <= finish;
      for (int slot = 0; slot < SLOTS; slot++) begin
        beat_keep[slot] <= move | (4'(slot) < fill);
      end
    end
  end

  // A free output beat follows the build buffer every cycle, with the head filling the slots above
  // the fill level, and res_tvalid decides which copy is sent.
  always_ff @(posedge clk) begin
    if (~res_tvalid) begin
      beat_error <= error_beat;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (4'(slot) < fill) begin
          beat_slot[slot] <= build_slot[slot];
        end else if (4'(slot) == fill) begin
          beat_slot[slot] <= head_first;
        end else begin
          beat_slot[slot] <= head_second;
        end
      end
    end
  end

  // The error mark 8'hEE sits in the reserved byte of slot 0
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    if (slot == 0) begin : g_marked
      assign res_tdata[63:56] = {beat_error, beat_error, beat_error, 1'b0, beat_error, beat_error, beat_error, 1'b0};
    end else begin : g_plain
      assign res_tdata[64*slot + 56 +: 8] = 8'h00;
    end
    assign res_tdata[64*slot +: 56] = beat_slot[slot];
    assign res_tkeep[8*slot +: 8] = {8{beat_keep[slot]}};
  end

endmodule
