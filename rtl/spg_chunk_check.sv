// Chunk test of the pair generator. For the next k-step we read its record and form each band's
// product count (A entries in the band times the B count) with a radix-4 multiplier per band, one B
// count digit a cycle from the top, saturating at 1023 since only counts up to 512 matter. The test
// compares that count with the room left in each band's region, 512 less the accumulated run and the
// products already in the chunk. Records are taken in k-step order, so a one-hot pointer selects them.
module spg_chunk_check #(
  parameter int E = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  rewind,
  input  logic                  rewind_set,
  input  logic                  prepare,
  input  logic [2*15*11-1:0]    rec_a_count,
  input  logic [2*15*10-1:0]    rec_b_count,
  input  logic [2*15*E*11-1:0]  rec_band_count,
  input  logic                  join_chunk,
  input  logic                  reload,
  input  logic [10*E-1:0]       acc_len,
  output logic                  ready,
  output logic [10:0]           a_count,
  output logic [9:0]            b_count,
  output logic [1:0]            mode,
  output logic                  fail,
  output logic [3:0]            chunk_ksteps
);

  localparam logic [1:0] MODE_STREAM = 2'd0;
  localparam logic [1:0] MODE_COLUMN = 2'd1;
  localparam logic [1:0] MODE_PAIR = 2'd2;

  // Steps: 1 record taken, 2 triple counts, 3 to 7 one digit each
  logic [2:0] step;
  logic       product_valid;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      step <= 3'd0;
      product_valid <= 1'b0;
    end else if (prepare) begin
      step <= 3'd1;
      product_valid <= 1'b0;
    end else begin
      if (step != 3'd0) begin
        step <= (step == 3'd6) ? 3'd0 : step + 3'd1;
      end
      if (step == 3'd6) begin
        product_valid <= 1'b1;
      end else if (join_chunk) begin
        product_valid <= 1'b0;
      end
    end
  end

  // Record pointer: the next record to take, moved to k-step 0 of a set when the set is entered
  logic [29:0] pointer;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      pointer <= 30'd1;
    end else if (rewind) begin
      pointer <= rewind_set ? 30'd1 << 15 : 30'd1;
    end else if (prepare) begin
      pointer <= pointer << 1;
    end
  end

  // Record select
  logic [10:0]         record_a;
  logic [9:0]          record_b;
  logic [E-1:0][10:0]  record_band;
  logic [10:0]         select_a;
  logic [9:0]          select_b;
  logic [E-1:0][10:0]  select_band;

  always_comb begin
    record_a = '0;
    record_b = '0;
    record_band = '0;
    for (int r = 0; r < 30; r++) begin
      record_a = record_a | (rec_a_count[11*r +: 11] & {11{pointer[r]}});
      record_b = record_b | (rec_b_count[10*r +: 10] & {10{pointer[r]}});
      for (int b = 0; b < E; b++) begin
        record_band[b] = record_band[b] | (rec_band_count[11*(E*r+b) +: 11] & {11{pointer[r]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      select_a <= record_a;
      select_b <= record_b;
      select_band <= record_band;
    end
  end

  assign a_count = select_a;
  assign b_count = select_b;

  // Issue mode
  logic band_single;
  logic band_double;

  always_comb begin
    band_single = 1'b1;
    band_double = 1'b1;
    for (int b = 0; b < E; b++) begin
      if (select_band[b] > 11'd1) begin
        band_single = 1'b0;
      end
      if (select_band[b] > 11'd2) begin
        band_double = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == 3'd1) begin
      if ((select_a <= 11'd4) & band_single) begin
        mode <= MODE_PAIR;
      end else if ((select_a <= 11'd8) & band_double) begin
        mode <= MODE_COLUMN;
      end else begin
        mode <= MODE_STREAM;
      end
    end
  end

  // Products, saturated at 1023
  logic [9:0]          digits;
  logic [E-1:0][12:0]  triple;
  logic [E-1:0][12:0]  term;
  logic [E-1:0][12:0]  sum;
  logic [E-1:0][9:0]   product;
  logic [E-1:0]        saturated;

  always_comb begin
    for (int b = 0; b < E; b++) begin
      case (digits[9:8])
        2'd0: term[b] = 13'd0;
        2'd1: term[b] = {2'd0, select_band[b]};
        2'd2: term[b] = {1'b0, select_band[b], 1'b0};
        default: term[b] = triple[b];
      endcase
      sum[b] = {1'b0, product[b], 2'b00} + term[b];
    end
  end

  always_ff @(posedge clk) begin
    if (step == 3'd1) begin
      digits <= select_b;
      for (int b = 0; b < E; b++) begin
        triple[b] <= {2'd0, select_band[b]} + {1'b0, select_band[b], 1'b0};
        product[b] <= 10'd0;
        saturated[b] <= 1'b0;
      end
    end else if (step >= 3'd2) begin
      digits <= {digits[7:0], 2'b00};
      for (int b = 0; b < E; b++) begin
        product[b] <= sum[b][9:0];
        saturated[b] <= saturated[b] | (product[b][9:8] != 2'd0) | (sum[b][12:10] != 3'd0);
      end
    end
  end

  // Chunk state: k-steps joined and the room left in each band's region
  logic [E-1:0][9:0] room;
  logic [E-1:0]      over;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      chunk_ksteps <= 4'd0;
      for (int b = 0; b < E; b++) begin
        room[b] <= 10'd512;
      end
    end else if (reload) begin
      chunk_ksteps <= 4'd0;
      for (int b = 0; b < E; b++) begin
        room[b] <= (acc_len[10*b +: 10] >= 10'd512) ? 10'd0 : 10'd512 - acc_len[10*b +: 10];
      end
    end else if (join_chunk) begin
      chunk_ksteps <= chunk_ksteps + 4'd1;
      for (int b = 0; b < E; b++) begin
        room[b] <= room[b] - product[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < E; b++) begin
      over[b] = saturated[b] | (product[b] > room[b]);
    end
  end

  // Test result, registered: it is ready a cycle after the products are complete or the room changes.
  // A chunk never reaches 15 k-steps before a test: it lies in one set, which holds at most 15.
  logic result_valid;
  logic result_fail;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      result_valid <= 1'b0;
    end else if (prepare | reload | join_chunk) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_fail <= |over;
  end

  assign ready = result_valid;
  assign fail = result_fail;

endmodule
