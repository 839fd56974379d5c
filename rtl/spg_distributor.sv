// Row-band distributor: cuts the sorted block into per-band segments for the merge engines.
// The sorter leaves each band's lanes adjacent and the pair generator issues at most two lanes of a
// band a cycle, so an engine's slot 0 is the band's first lane and slot 1 the lane just after it.
// Both slots are one-hot AND-OR selects over the lanes that the band can reach, and every output is
// registered.
module spg_distributor #(
  parameter int E = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       in_valid,
  input  logic [23:0]      in_band,
  input  logic [31:0]      in_kstep,
  input  logic [447:0]     in_triple,
  output logic [2*E-1:0]   out_valid,
  output logic [8*E-1:0]   out_kstep,
  output logic [112*E-1:0] out_triple
);

  localparam int LANES = 8;

  // Lane records {kstep, triple}
  logic [59:0] lane_record [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_record[lane] = {in_kstep[4*lane +: 4], in_triple[56*lane +: 56]};
  end

  for (genvar engine = 0; engine < E; engine++) begin : g_engine

    // Band lanes
    logic [LANES-1:0] match;
    logic [LANES-1:0] reach;
    logic [LANES-1:0] first;
    logic [LANES-1:0] second;

    // The lower bands fill at most two lanes each, so this band starts at lane 2*engine or below
    for (genvar lane = 0; lane < LANES; lane++) begin : g_match
      assign match[lane] = in_valid[lane] & (in_band[3*lane +: 3] == 3'(engine));
      assign reach[lane] = (lane <= 2 * engine);
    end

    assign first = match & ~{match[LANES-2:0], 1'b0} & reach;
    assign second = match & {match[LANES-2:0], 1'b0} & {reach[LANES-2:0], 1'b0};

    // Slot selects
    logic [59:0] slot0_record;
    logic [59:0] slot1_record;

    always_comb begin
      slot0_record = '0;
      slot1_record = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot0_record = slot0_record | ({60{first[lane]}} & lane_record[lane]);
        slot1_record = slot1_record | ({60{second[lane]}} & lane_record[lane]);
      end
    end

    // Engine registers
    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid[2*engine +: 2] <= 2'b00;
      end else begin
        out_valid[2*engine +: 2] <= {|second, |first};
      end
    end

    always_ff @(posedge clk) begin
      out_kstep[8*engine +: 4] <= slot0_record[59:56];
      out_kstep[8*engine + 4 +: 4] <= slot1_record[59:56];
      out_triple[112*engine +: 56] <= slot0_record[55:0];
      out_triple[112*engine + 56 +: 56] <= slot1_record[55:0];
    end

    // At most two lanes of a band, and none past its reach
    assert property (@(posedge clk) disable iff (rst) (match & ~{reach[LANES-2:0], 1'b1}) == '0);
    assert property (@(posedge clk) disable iff (rst) (match & {match[LANES-2:0], 1'b0} & {match[LANES-3:0], 2'b00}) == '0);
  end

endmodule
