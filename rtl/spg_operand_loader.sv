// Operand loader. A beat is taken into a one-beat buffer and unpacked at up to two elements a cycle;
// the buffer shifts down as elements are taken, so the next two always sit in its first two slots. The
// pick stage looks up each row's band and decides whether a k-step header moves to the other operand
// set; the check stage runs the stream checks, writes the entries into the banks and keeps each k-step's
// record. A set goes to the pair generator when it holds 15 k-steps, when the next header does not fit,
// or at the end of the job, and comes back when the generator releases it.
module spg_operand_loader #(
  parameter int E = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  job_start,
  input  logic                  abort,
  input  logic [13*(E-1)-1:0]   band_limit,

  input  logic [255:0]          op_tdata,
  input  logic [31:0]           op_tkeep,
  input  logic                  op_tlast,
  input  logic                  op_tvalid,
  output logic                  op_tready,

  output logic                  fill_set,
  output logic [3:0]            a_wr_en,
  output logic [31:0]           a_wr_addr,
  output logic [127:0]          a_wr_data,
  output logic [1:0]            b_wr_en,
  output logic [15:0]           b_wr_addr,
  output logic [63:0]           b_wr_data,

  output logic [1:0]            set_full,
  output logic [7:0]            set_ksteps,
  output logic [1:0]            set_last,
  input  logic [1:0]            set_release,
  output logic [2*15*11-1:0]    rec_a_count,
  output logic [2*15*10-1:0]    rec_b_count,
  output logic [2*15*E*11-1:0]  rec_band_count,

  output logic                  tlast_seen,
  output logic                  error,
  output logic [3:0]            error_code
);

  localparam logic [1:0] KIND_HEADER = 2'b00;
  localparam logic [1:0] KIND_A = 2'b01;
  localparam logic [1:0] KIND_B = 2'b10;
  localparam logic [1:0] KIND_ILLEGAL = 2'b11;

  // Job state
  logic job_active;
  logic stop;
  logic ready;
  logic error_found;
  logic error_now;
  logic [3:0] error_code_now;

  // Beat buffer, reserved bits dropped; slot 0 holds the next element
  logic [7:0][29:0] beat_data;
  logic [7:0]       beat_header;
  logic [7:0]       beat_present;
  logic [7:0]       beat_full;
  logic [7:0]       beat_empty;
  logic             beat_keep_ok;
  logic             beat_last;
  logic             beat_valid;

  // Beat decode: one gate on the way in, per element of the beat
  logic [7:0] input_full;
  logic [7:0] input_empty;
  logic [7:0] input_header;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      input_full[w] = &op_tkeep[4*w +: 4];
      input_empty[w] = ~|op_tkeep[4*w +: 4];
      input_header[w] = op_tdata[32*w+30 +: 2] == KIND_HEADER;
    end
  end

  // A good op_tkeep has whole elements, contiguous from element 0. beat_present marks the elements not
  // yet taken, from slot 0 up, and shifts with the data.
  assign beat_keep_ok = (&(beat_full | beat_empty)) & (&(beat_full[6:0] | ~beat_full[7:1]));

  // Pick stage: set bookkeeping for header placement
  logic        pick_set;
  logic [3:0]  pick_ksteps;
  logic [10:0] pick_free_a;
  logic [9:0]  pick_free_b;
  logic [1:0]  set_free;

  // Pick stage: header fit, kept in a register. We compare the element that will stand in slot 0 in
  // the next cycle with the room left now; that room changes only when a header is taken, so a header
  // that directly follows another one waits a cycle for its compare, as does a header in element 0 of
  // a new beat.
  logic fits_known;
  logic header_fits;

  function automatic logic fits(input logic [27:0] element, input logic [10:0] free_a, input logic [9:0] free_b);
    return ({1'b0, element[27:16]} <= {2'b00, free_a}) & (element[15:0] <= {6'd0, free_b});
  endfunction

  // Pick stage: element selection
  logic [29:0] pick_element0;
  logic [29:0] pick_element1;
  logic [2:0]  pick_band0;
  logic [2:0]  pick_band1;
  logic        pick_live;
  logic        keep_error;
  logic        empty_beat;
  logic        end_token_wanted;
  logic        element_live;
  logic        first_is_header;
  logic        pair_possible;
  logic [11:0] header_a;
  logic [15:0] header_b;
  logic        header_over_limit;
  logic        header_wait;
  logic        switch_needed;
  logic        pick_stall;
  logic        take0;
  logic        take1;
  logic        end_token;
  logic        end0;
  logic        end1;
  logic        beat_done;

  assign pick_element0 = beat_data[0];
  assign pick_element1 = beat_data[1];

  spg_band_lookup #(.E(E)) u_band0 (
    .band_limit (band_limit),
    .row        (pick_element0[27:16]),
    .band       (pick_band0)
  );

  spg_band_lookup #(.E(E)) u_band1 (
    .band_limit (band_limit),
    .row        (pick_element1[27:16]),
    .band       (pick_band1)
  );

  assign pick_live = beat_valid & ~stop & ~abort;
  assign keep_error = pick_live & ~beat_keep_ok;
  assign empty_beat = pick_live & beat_keep_ok & ~beat_present[0];
  assign end_token_wanted = empty_beat & beat_last;
  assign element_live = pick_live & beat_keep_ok & beat_present[0];
  assign first_is_header = beat_header[0];
  assign pair_possible = beat_present[1] & ~beat_header[1];

  assign header_a = pick_element0[27:16];
  assign header_b = pick_element0[15:0];
  assign header_over_limit = (header_a > 12'd1024) | (header_b > 16'd512);
  assign header_wait = element_live & first_is_header & ~fits_known;

  // A header that breaks a limit is left in place: the check stage stops the job on it
  assign switch_needed = (pick_ksteps == 4'd15) | (~end_token_wanted & ~header_over_limit & ~header_fits);
  assign pick_stall = (((element_live & first_is_header) | end_token_wanted) & switch_needed & ~set_free[~pick_set]) | header_wait;

  assign take0 = element_live & ~pick_stall;
  assign take1 = take0 & pair_possible;
  assign end_token = end_token_wanted & ~pick_stall;
  assign end0 = beat_last & beat_present[0] & ~beat_present[1];
  assign end1 = beat_last & beat_present[1] & ~beat_present[2];

  assign beat_done = keep_error | (empty_beat & ~pick_stall) | (take0 & ~(pair_possible ? beat_present[2] : beat_present[1]));

  // Pick stage: whether the beat left after this cycle is sure to finish in the next one
  logic [2:0] finishing;
  logic       finishing_next;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      finishing[t] = ~beat_present[t + 2];
      if (beat_present[t] & beat_header[t]) begin
        finishing[t] = 1'b0;
      end
      if (beat_present[t + 1] & beat_header[t + 1]) begin
        finishing[t] = 1'b0;
      end
    end
  end

  assign finishing_next = take1 ? finishing[2] : (take0 ? finishing[1] : finishing[0]);

  // Pick stage: state
  logic [3:0] ksteps_after;

  assign ksteps_after = switch_needed ? 4'd1 : pick_ksteps + 4'd1;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      pick_set <= 1'b0;
      pick_ksteps <= 4'd0;
      pick_free_a <= 11'd1024;
      pick_free_b <= 10'd512;
      set_free <= 2'b11;
    end else begin
      if (take0 & first_is_header) begin
        pick_ksteps <= ksteps_after;
        if (switch_needed) begin
          pick_set <= ~pick_set;
          pick_free_a <= 11'd1024 - header_a[10:0];
          pick_free_b <= 10'd512 - header_b[9:0];
        end else begin
          pick_free_a <= pick_free_a - header_a[10:0];
          pick_free_b <= pick_free_b - header_b[9:0];
        end
      end

      // A set is spoken for from the 15th header on, or once we leave it for the other set
      for (int s = 0; s < 2; s++) begin
        if (take0 & first_is_header & switch_needed & (pick_ksteps != 4'd15) & (pick_set == 1'(s))) begin
          set_free[s] <= 1'b0;
        end
        if (take0 & first_is_header & (ksteps_after == 4'd15) & ((pick_set ^ switch_needed) == 1'(s))) begin
          set_free[s] <= 1'b0;
        end
        if (set_release[s]) begin
          set_free[s] <= 1'b1;
        end
      end
    end
  end

  // Pick to check registers, with the element kinds decoded
  logic [1:0]  slot_valid;
  logic        slot_header0;
  logic [1:0]  slot_a_entry;
  logic [1:0]  slot_b_entry;
  logic [29:0] slot_element0;
  logic [29:0] slot_element1;
  logic [2:0]  slot_band0;
  logic [2:0]  slot_band1;
  logic        slot_end0;
  logic        slot_end1;
  logic        slot_end_token;
  logic        slot_keep_error;
  logic        slot_switch;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      slot_valid <= 2'b00;
      slot_header0 <= 1'b0;
      slot_a_entry <= 2'b00;
      slot_b_entry <= 2'b00;
      slot_end_token <= 1'b0;
      slot_keep_error <= 1'b0;
    end else begin
      slot_valid <= {take1, take0};
      slot_header0 <= take0 & first_is_header;
      slot_a_entry <= {take1 & (pick_element1[29:28] == KIND_A), take0 & (pick_element0[29:28] == KIND_A)};
      slot_b_entry <= {take1 & (pick_element1[29:28] == KIND_B), take0 & (pick_element0[29:28] == KIND_B)};
      slot_end_token <= end_token;
      slot_keep_error <= keep_error;
    end
  end

  always_ff @(posedge clk) begin
    slot_element0 <= pick_element0;
    slot_element1 <= pick_element1;
    slot_band0 <= pick_band0;
    slot_band1 <= pick_band1;
    slot_end0 <= end0;
    slot_end1 <= end1;
    slot_switch <= switch_needed;
  end

  // Check stage: state
  logic                 check_set;
  logic [3:0]           check_ksteps;
  logic [10:0]          remain_a;
  logic [9:0]           remain_b;
  logic [10:0]          kstep_a;
  logic [9:0]           kstep_b;
  logic [1:0]           previous_kind;
  logic [11:0]          previous_index;
  logic [9:0]           a_pointer;
  logic [8:0]           b_pointer;
  logic [E-1:0][10:0]   band_count;

  // Check stage: element decode
  logic        live;
  logic        valid0;
  logic        valid1;
  logic [1:0]  kind0;
  logic [1:0]  kind1;
  logic [11:0] index0;
  logic [11:0] index1;
  logic        header0;
  logic        a_entry0;
  logic        b_entry0;
  logic        a_entry1;
  logic        b_entry1;
  logic        format0;
  logic        limit0;
  logic        order0;
  logic        format1;
  logic        order1;
  logic [10:0] remain_a_end;
  logic [9:0]  remain_b_end;
  logic        complete;
  logic        kstep_done;
  logic        ending;
  logic        end_error;

  // The decode runs on the slot valid bits alone; stop and abort gate the results that are kept
  assign live = ~stop & ~abort;
  assign valid0 = slot_valid[0];
  assign valid1 = slot_valid[1];
  assign kind0 = slot_element0[29:28];
  assign kind1 = slot_element1[29:28];
  assign index0 = slot_element0[27:16];
  assign index1 = slot_element1[27:16];

  assign header0 = slot_header0;
  assign a_entry0 = slot_a_entry[0];
  assign b_entry0 = slot_b_entry[0];
  assign a_entry1 = slot_a_entry[1];
  assign b_entry1 = slot_b_entry[1];

  // Check stage: counts left, with their small values decoded from the registers
  logic [10:0] header_count_a;
  logic [9:0]  header_count_b;
  logic        header_a_zero;
  logic        header_a_one;
  logic        header_b_zero;
  logic        header_b_one;
  logic [2:0]  remain_a_small;
  logic [2:0]  remain_b_small;
  logic        want_header0;
  logic        want_a0;
  logic        want_b0;
  logic        mid_a_zero;
  logic        mid_b_zero;
  logic        want_a1;
  logic        want_b1;
  logic        end_a_zero;
  logic        end_b_zero;

  assign header_count_a = slot_element0[26:16];
  assign header_count_b = slot_element0[9:0];
  assign header_a_zero = slot_element0[27:16] == 12'd0;
  assign header_a_one = slot_element0[27:16] == 12'd1;
  assign header_b_zero = slot_element0[15:0] == 16'd0;
  assign header_b_one = slot_element0[15:0] == 16'd1;
  assign remain_a_small = {remain_a == 11'd2, remain_a == 11'd1, remain_a == 11'd0};
  assign remain_b_small = {remain_b == 10'd2, remain_b == 10'd1, remain_b == 10'd0};

  assign want_header0 = remain_a_small[0] & remain_b_small[0];
  assign want_a0 = ~remain_a_small[0];
  assign want_b0 = remain_a_small[0] & ~remain_b_small[0];
  assign format0 = valid0 & ((kind0 == KIND_ILLEGAL) | (header0 & ~want_header0) | (a_entry0 & ~want_a0) | (b_entry0 & ~want_b0));
  assign limit0 = header0 & ~format0 & ((index0 > 12'd1024) | (slot_element0[15:0] > 16'd512));
  assign order0 = (a_entry0 | b_entry0) & ~format0 & (previous_kind == kind0) & (index0 <= previous_index);

  assign mid_a_zero = header0 ? header_a_zero : (a_entry0 ? remain_a_small[1] : remain_a_small[0]);
  assign mid_b_zero = header0 ? header_b_zero : (b_entry0 ? remain_b_small[1] : remain_b_small[0]);

  // Check stage: second element, never a header
  assign want_a1 = ~mid_a_zero;
  assign want_b1 = mid_a_zero & ~mid_b_zero;
  assign format1 = valid1 & ((kind1 == KIND_ILLEGAL) | (kind1 == KIND_HEADER) | (a_entry1 & ~want_a1) | (b_entry1 & ~want_b1));
  assign order1 = (a_entry1 | b_entry1) & ~format1 & (kind1 == kind0) & (index1 <= index0);

  always_comb begin
    if (header0) begin
      remain_a_end = header_count_a - {10'd0, a_entry1};
      remain_b_end = header_count_b - {9'd0, b_entry1};
      end_a_zero = a_entry1 ? header_a_one : header_a_zero;
      end_b_zero = b_entry1 ? header_b_one : header_b_zero;
    end else begin
      case ({a_entry0, a_entry1})
        2'b11: begin
          remain_a_end = remain_a - 11'd2;
          end_a_zero = remain_a_small[2];
        end
        2'b00: begin
          remain_a_end = remain_a;
          end_a_zero = remain_a_small[0];
        end
        default: begin
          remain_a_end = remain_a - 11'd1;
          end_a_zero = remain_a_small[1];
        end
      endcase
      case ({b_entry0, b_entry1})
        2'b11: begin
          remain_b_end = remain_b - 10'd2;
          end_b_zero = remain_b_small[2];
        end
        2'b00: begin
          remain_b_end = remain_b;
          end_b_zero = remain_b_small[0];
        end
        default: begin
          remain_b_end = remain_b - 10'd1;
          end_b_zero = remain_b_small[1];
        end
      endcase
    end
  end

  // Check stage: k-step end and job end
  assign complete = end_a_zero & end_b_zero;
  assign kstep_done = valid0 & complete;
  assign ending = (valid0 & slot_end0 & ~valid1) | (valid1 & slot_end1) | slot_end_token;
  assign end_error = ending & ~complete;

  // Check stage: first error
  always_comb begin
    error_found = 1'b1;
    error_code_now = 4'd1;
    if (slot_keep_error) begin
      error_code_now = 4'd1;
    end else if (format0) begin
      error_code_now = 4'd1;
    end else if (limit0) begin
      error_code_now = 4'd3;
    end else if (order0) begin
      error_code_now = 4'd2;
    end else if (format1) begin
      error_code_now = 4'd1;
    end else if (order1) begin
      error_code_now = 4'd2;
    end else if (end_error) begin
      error_code_now = 4'd1;
    end else begin
      error_found = 1'b0;
    end
  end

  assign error_now = live & error_found;

  // Check stage: set switch and write positions
  logic        effective;
  logic        switch_now;
  logic        close_old;
  logic        set_after;
  logic [3:0]  ksteps_base;
  logic [3:0]  ksteps_next;
  logic [9:0]  a_pointer0;
  logic [9:0]  a_pointer1;
  logic [8:0]  b_pointer0;
  logic [8:0]  b_pointer1;
  logic [10:0] kstep_a_next;
  logic [9:0]  kstep_b_next;
  logic        close_new;
  logic [E-1:0][1:0]  band_increment;
  logic [E-1:0][10:0] band_count_next;

  assign effective = live & ~error_found;
  assign switch_now = slot_switch & (header0 | slot_end_token);
  assign close_old = effective & switch_now & (check_ksteps != 4'd15);
  assign set_after = check_set ^ switch_now;
  assign ksteps_base = switch_now ? 4'd0 : check_ksteps;
  assign ksteps_next = ksteps_base + {3'd0, kstep_done};

  assign a_pointer0 = switch_now ? 10'd0 : a_pointer;
  assign a_pointer1 = a_pointer0 + {9'd0, a_entry0};
  assign b_pointer0 = switch_now ? 9'd0 : b_pointer;
  assign b_pointer1 = b_pointer0 + {8'd0, b_entry0};

  assign kstep_a_next = header0 ? slot_element0[26:16] : kstep_a;
  assign kstep_b_next = header0 ? slot_element0[9:0] : kstep_b;
  assign close_new = effective & ((kstep_done & (ksteps_next == 4'd15)) | ending);

  always_comb begin
    for (int b = 0; b < E; b++) begin
      band_increment[b] = {1'b0, a_entry0 & (slot_band0 == 3'(b))} + {1'b0, a_entry1 & (slot_band1 == 3'(b))};
      band_count_next[b] = (header0 ? 11'd0 : band_count[b]) + {9'd0, band_increment[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      check_set <= 1'b0;
      check_ksteps <= 4'd0;
      remain_a <= 11'd0;
      remain_b <= 10'd0;
      previous_kind <= KIND_HEADER;
      a_pointer <= 10'd0;
      b_pointer <= 9'd0;
    end else if (live) begin
      check_set <= set_after;
      check_ksteps <= ksteps_next;
      remain_a <= remain_a_end;
      remain_b <= remain_b_end;
      if (valid1) begin
        previous_kind <= kind1;
        previous_index <= index1;
      end else if (valid0) begin
        previous_kind <= kind0;
        previous_index <= index0;
      end
      a_pointer <= a_pointer1 + {9'd0, a_entry1};
      b_pointer <= b_pointer1 + {8'd0, b_entry1};
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
      kstep_a <= kstep_a_next;
      kstep_b <= kstep_b_next;
      band_count <= band_count_next;
    end
  end

  // Bank writes
  logic       write_set;
  logic [3:0] a_write;
  logic [1:0] b_write;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      a_write <= 4'd0;
      b_write <= 2'd0;
      write_set <= 1'b0;
    end else begin
      write_set <= live ? set_after : check_set;
      for (int i = 0; i < 4; i++) begin
        a_write[i] <= effective & ((a_entry0 & (a_pointer0[1:0] == 2'(i))) | (a_entry1 & (a_pointer1[1:0] == 2'(i))));
      end
      for (int j = 0; j < 2; j++) begin
        b_write[j] <= effective & ((b_entry0 & (b_pointer0[0] == 1'(j))) | (b_entry1 & (b_pointer1[0] == 1'(j))));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (a_entry0 & (a_pointer0[1:0] == 2'(i))) begin
        a_wr_addr[8*i +: 8] <= a_pointer0[9:2];
        a_wr_data[32*i +: 32] <= {4'd0, slot_element0[27:0]};
      end else begin
        a_wr_addr[8*i +: 8] <= a_pointer1[9:2];
        a_wr_data[32*i +: 32] <= {4'd0, slot_element1[27:0]};
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (b_entry0 & (b_pointer0[0] == 1'(j))) begin
        b_wr_addr[8*j +: 8] <= b_pointer0[8:1];
        b_wr_data[32*j +: 32] <= {4'd0, slot_element0[27:0]};
      end else begin
        b_wr_addr[8*j +: 8] <= b_pointer1[8:1];
        b_wr_data[32*j +: 32] <= {4'd0, slot_element1[27:0]};
      end
    end
  end

  assign a_wr_en = a_write;
  assign b_wr_en = b_write;
  assign fill_set = write_set;

  // Record writes, one cycle behind the check stage
  logic                record_write;
  logic                record_set;
  logic [3:0]          record_kstep;
  logic [10:0]         record_a;
  logic [9:0]          record_b;
  logic [E-1:0][10:0]  record_band;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      record_write <= 1'b0;
    end else begin
      record_write <= effective & kstep_done;
    end
  end

  always_ff @(posedge clk) begin
    record_set <= set_after;
    record_kstep <= ksteps_base;
    record_a <= kstep_a_next;
    record_b <= kstep_b_next;
    record_band <= band_count_next;
  end

  for (genvar s = 0; s < 2; s++) begin : g_record_set
    for (genvar k = 0; k < 15; k++) begin : g_record
      always_ff @(posedge clk) begin
        if (record_write & (record_set == 1'(s)) & (record_kstep == 4'(k))) begin
          rec_a_count[11*(s*15+k) +: 11] <= record_a;
          rec_b_count[10*(s*15+k) +: 10] <= record_b;
          rec_band_count[11*E*(s*15+k) +: 11*E] <= record_band;
        end
      end
    end
  end

  // Set closing, one cycle behind the check stage so the last writes land first
  logic [1:0]      close_request;
  logic [1:0][3:0] close_ksteps;
  logic [1:0]      close_last;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      close_request <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        close_request[s] <= (close_old & (check_set == 1'(s))) | (close_new & (set_after == 1'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (close_old & (check_set == 1'(s))) begin
        close_ksteps[s] <= check_ksteps;
        close_last[s] <= 1'b0;
      end else begin
        close_ksteps[s] <= ksteps_next;
        close_last[s] <= ending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      set_full <= 2'b00;
      set_ksteps <= 8'd0;
      set_last <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (close_request[s] & ~stop & ~abort) begin
          set_full[s] <= 1'b1;
          set_ksteps[4*s +: 4] <= close_ksteps[s];
          set_last[s] <= close_last[s];
        end else if (set_release[s]) begin
          set_full[s] <= 1'b0;
        end
      end
    end
  end

  // Beat buffer and ready. After an error or an abort we take and drop beats up to op_tlast; ready
  // is raised early when the beat left in the buffer holds at most two entries and no header.
  logic accept;
  logic tlast_next;
  logic stop_next;
  logic buffer_clear_next;
  logic tlast_q;

  assign accept = op_tvalid & ready;
  assign tlast_next = tlast_q | (accept & op_tlast);
  assign stop_next = stop | error_now | abort;
  assign buffer_clear_next = ready | ~beat_valid | beat_done | finishing_next;

  // ready_port is a copy of ready that drives only op_tready, which leaves the block after half a cycle
  logic ready_next;
  logic ready_port;

  assign ready_next = job_active & ~tlast_next & (stop_next | (~accept & buffer_clear_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      stop <= 1'b0;
      tlast_q <= 1'b0;
      ready <= 1'b0;
      ready_port <= 1'b0;
    end else if (job_start) begin
      job_active <= 1'b1;
      stop <= 1'b0;
      tlast_q <= 1'b0;
      ready <= 1'b1;
      ready_port <= 1'b1;
    end else begin
      stop <= stop_next;
      tlast_q <= tlast_next;
      ready <= ready_next;
      ready_port <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      beat_valid <= 1'b0;
      beat_present <= 8'd0;
    end else if (ready) begin
      beat_valid <= op_tvalid & ~stop;
      beat_present <= input_full;
    end else begin
      beat_valid <= beat_valid & ~beat_done & ~stop;
      if (take0) begin
        beat_present <= beat_present >> (pair_possible ? 2 : 1);
      end
    end
  end

  // The shift amount is known early; only the enable waits for the pick decision
  always_ff @(posedge clk) begin
    if (ready) begin
      for (int w = 0; w < 8; w++) begin
        beat_data[w] <= {op_tdata[32*w+30 +: 2], op_tdata[32*w +: 28]};
      end
      beat_header <= input_header;
      beat_full <= input_full;
      beat_empty <= input_empty;
      beat_last <= op_tlast;
    end else if (take0) begin
      if (pair_possible) begin
        beat_data <= beat_data >> 60;
        beat_header <= beat_header >> 2;
      end else begin
        beat_data <= beat_data >> 30;
        beat_header <= beat_header >> 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | job_start | ready) begin
      fits_known <= 1'b0;
    end else if (take0) begin
      fits_known <= ~first_is_header;
    end else begin
      fits_known <= 1'b1;
    end
  end

  // Each candidate for slot 0 has its own compare and register, so the late take decision only picks one
  logic [2:0] fits_candidate;
  logic [2:0] fits_pick;

  always_ff @(posedge clk) begin
    fits_candidate[0] <= fits(beat_data[0][27:0], pick_free_a, pick_free_b);
    fits_candidate[1] <= fits(beat_data[1][27:0], pick_free_a, pick_free_b);
    fits_candidate[2] <= fits(beat_data[2][27:0], pick_free_a, pick_free_b);
    fits_pick <= {take1, take0 & ~take1, ~take0};
  end

  assign header_fits = |(fits_candidate & fits_pick);

  // Error report
  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      error <= 1'b0;
      error_code <= 4'd0;
    end else begin
      error <= error_now;
      if (error_now) begin
        error_code <= error_code_now;
      end
    end
  end

  assign op_tready = ready_port;
  assign tlast_seen = tlast_q;

endmodule
