// Eight-lane bitonic sorter for each cycle's block of products, one compare-exchange level a stage.
// Lanes are sorted ascending on {empty, band, kstep, col, row}, so lane 0 leaves with the smallest
// key, empty lanes go last and each band's products sit in adjacent lanes. The six levels are the
// standard bitonic network for eight inputs: merge spans 2, 4 and 8 with halving distances.
module spg_sorter (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   in_valid,
  input  logic [23:0]  in_band,
  input  logic [31:0]  in_kstep,
  input  logic [447:0] in_triple,
  output logic [7:0]   out_valid,
  output logic [23:0]  out_band,
  output logic [31:0]  out_kstep,
  output logic [447:0] out_triple
);

  localparam int LANES = 8;
  localparam int LEVELS = 6;

  // Network shape
  function automatic int merge_span(int level);
    case (level)
      0: merge_span = 2;
      1: merge_span = 4;
      2: merge_span = 4;
      default: merge_span = 8;
    endcase
  endfunction

  function automatic int distance(int level);
    case (level)
      0: distance = 1;
      1: distance = 2;
      2: distance = 1;
      3: distance = 4;
      4: distance = 2;
      default: distance = 1;
    endcase
  endfunction

  function automatic int first_lane(int level, int pair);
    first_lane = (pair / distance(level)) * 2 * distance(level) + pair % distance(level);
  endfunction

  // Lane records {band, kstep, triple} between levels
  logic [LANES-1:0]    level_valid [LEVELS+1];
  logic [63*LANES-1:0] level_record [LEVELS+1];

  assign level_valid[0] = in_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    assign level_record[0][63*lane +: 63] = {in_band[3*lane +: 3], in_kstep[4*lane +: 4], in_triple[56*lane +: 56]};
  end

  // Compare-exchange levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
      localparam int FIRST = first_lane(level, pair);
      localparam int SECOND = FIRST + distance(level);
      localparam bit DESCENDING = (FIRST & merge_span(level)) != 0;

      spg_compare_exchange #(.DESCENDING(DESCENDING)) u_exchange (
        .clk        (clk),
        .rst        (rst),
        .in_valid   ({level_valid[level][SECOND], level_valid[level][FIRST]}),
        .in_first   (level_record[level][63*FIRST +: 63]),
        .in_second  (level_record[level][63*SECOND +: 63]),
        .out_valid  ({level_valid[level+1][SECOND], level_valid[level+1][FIRST]}),
        .out_first  (level_record[level+1][63*FIRST +: 63]),
        .out_second (level_record[level+1][63*SECOND +: 63])
      );
    end
  end

  // Outputs
  assign out_valid = level_valid[LEVELS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    assign out_band[3*lane +: 3] = level_record[LEVELS][63*lane + 60 +: 3];
    assign out_kstep[4*lane +: 4] = level_record[LEVELS][63*lane + 56 +: 4];
    assign out_triple[56*lane +: 56] = level_record[LEVELS][63*lane +: 56];
  end

endmodule
