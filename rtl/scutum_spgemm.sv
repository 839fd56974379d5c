// Scutum-SPGEMM top: operand loader, pair generator, product path, merge engines and result packer
// on core_clk; AHB-Lite registers on fabric_clk.
module scutum_spgemm #(
  parameter int MERGE_ENGINES = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [255:0] op_tdata,
  input  logic [31:0]  op_tkeep,
  input  logic         op_tlast,
  input  logic         op_tvalid,
  output logic         op_tready,

  output logic [511:0] res_tdata,
  output logic [63:0]  res_tkeep,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int E = MERGE_ENGINES;
  localparam int LANES = 8;
  localparam int LIMIT_BITS = 13 * (E - 1);

  // Resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic core_rst;
  logic fabric_rst;

  spg_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  spg_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_sync_n)
  );

  assign core_rst = ~core_rst_sync_n;
  assign fabric_rst = ~fabric_rst_sync_n;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Crossing signals
  logic                  start_req;
  logic                  start_ack;
  logic                  done_req;
  logic                  done_ack;
  logic                  core_flag;
  logic                  fabric_flag;
  logic [LIMIT_BITS-1:0] config_band_limit;
  logic [3:0]            status_error_code;
  logic [31:0]           status_pass_triples;
  logic [31:0]           status_pass_cycles;
  logic [31:0]           status_job_cycles;
  logic [31:0]           status_result_triples;

  // Register file
  logic irq_raw;

  spg_regs #(.E(E)) u_regs (
    .clk                   (fabric_clk),
    .rst                   (fabric_rst),
    .rst_n_async           (fabric_rst_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hburst            (ahb_hburst),
    .ahb_hprot             (ahb_hprot),
    .ahb_hmastlock         (ahb_hmastlock),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .irq                   (irq_raw),
    .start_req             (start_req),
    .config_band_limit     (config_band_limit),
    .start_ack             (start_ack),
    .done_req              (done_req),
    .done_ack              (done_ack),
    .status_error_code     (status_error_code),
    .status_pass_triples   (status_pass_triples),
    .status_pass_cycles    (status_pass_cycles),
    .status_job_cycles     (status_job_cycles),
    .status_result_triples (status_result_triples),
    .fabric_flag           (fabric_flag),
    .core_flag             (core_flag)
  );

  // The reset port itself drops irq, op_tready and res_tvalid as well, since the synchronizer's
  // clear reaches them too late in the cycle in which a reset arrives
  assign irq = irq_raw & fabric_rst_sync_n & fabric_rst_n;

  // Sequencer
  logic [LIMIT_BITS-1:0] band_limit;
  logic                  job_start;
  logic                  abort;
  logic                  loader_error;
  logic [3:0]            loader_error_code;
  logic                  loader_tlast_seen;
  logic                  chunk_req;
  logic [3:0]            chunk_ksteps;
  logic                  chunk_done;
  logic                  gen_job_end;
  logic                  gen_error;
  logic [3:0]            gen_error_code;
  logic                  pass_start;
  logic [2:0]            pass_groups;
  logic [E-1:0]          pass_busy;
  logic [10*E-1:0]       pass_in_count;
  logic                  pack_start;
  logic                  pack_error_start;
  logic [3:0]            pack_error_code;
  logic                  pack_done;
  logic [31:0]           pack_count;
  logic                  engine_active;
  logic                  product_active;
  logic                  loader_active;
  logic                  packer_active;

  spg_sequencer #(.E(E)) u_sequencer (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .start_req             (start_req),
    .start_ack             (start_ack),
    .config_band_limit     (config_band_limit),
    .done_req              (done_req),
    .done_ack              (done_ack),
    .status_error_code     (status_error_code),
    .status_pass_triples   (status_pass_triples),
    .status_pass_cycles    (status_pass_cycles),
    .status_job_cycles     (status_job_cycles),
    .status_result_triples (status_result_triples),
    .core_flag             (core_flag),
    .fabric_flag           (fabric_flag),
    .band_limit            (band_limit),
    .job_start             (job_start),
    .abort                 (abort),
    .loader_error          (loader_error),
    .loader_error_code     (loader_error_code),
    .loader_tlast_seen     (loader_tlast_seen),
    .chunk_req             (chunk_req),
    .chunk_ksteps          (chunk_ksteps),
    .chunk_done            (chunk_done),
    .gen_job_end           (gen_job_end),
    .gen_error             (gen_error),
    .gen_error_code        (gen_error_code),
    .pass_start            (pass_start),
    .pass_groups           (pass_groups),
    .pass_busy             (pass_busy),
    .pass_in_count         (pass_in_count),
    .pack_start            (pack_start),
    .pack_error_start      (pack_error_start),
    .pack_error_code       (pack_error_code),
    .pack_done             (pack_done),
    .pack_count            (pack_count),
    .engine_active         (engine_active),
    .product_active        (product_active),
    .loader_active         (loader_active),
    .packer_active         (packer_active)
  );

  // Clock gates
  logic loader_clk;
  logic product_clk;
  logic packer_clk;

  spg_clock_gate u_loader_gate (
    .clk     (core_clk),
    .enable  (loader_active | core_rst),
    .scan_en (scan_en),
    .gclk    (loader_clk)
  );

  spg_clock_gate u_product_gate (
    .clk     (core_clk),
    .enable  (product_active | core_rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  spg_clock_gate u_packer_gate (
    .clk     (core_clk),
    .enable  (packer_active | core_rst),
    .scan_en (scan_en),
    .gclk    (packer_clk)
  );

  // Operand loader
  logic         loader_ready;
  logic         fill_set;
  logic [3:0]   a_wr_en;
  logic [31:0]  a_wr_addr;
  logic [127:0] a_wr_data;
  logic [1:0]   b_wr_en;
  logic [15:0]  b_wr_addr;
  logic [63:0]  b_wr_data;
  logic [1:0]   set_full;
  logic [7:0]   set_ksteps;
  logic [1:0]   set_last;
  logic [1:0]   set_release;
  logic [2*15*11-1:0]   rec_a_count;
  logic [2*15*10-1:0]   rec_b_count;
  logic [2*15*E*11-1:0] rec_band_count;

  spg_operand_loader #(.E(E)) u_loader (
    .clk            (loader_clk),
    .rst            (core_rst),
    .job_start      (job_start),
    .abort          (abort),
    .band_limit     (band_limit),
    .op_tdata       (op_tdata),
    .op_tkeep       (op_tkeep),
    .op_tlast       (op_tlast),
    .op_tvalid      (op_tvalid),
    .op_tready      (loader_ready),
    .fill_set       (fill_set),
    .a_wr_en        (a_wr_en),
    .a_wr_addr      (a_wr_addr),
    .a_wr_data      (a_wr_data),
    .b_wr_en        (b_wr_en),
    .b_wr_addr      (b_wr_addr),
    .b_wr_data      (b_wr_data),
    .set_full       (set_full),
    .set_ksteps     (set_ksteps),
    .set_last       (set_last),
    .set_release    (set_release),
    .rec_a_count    (rec_a_count),
    .rec_b_count    (rec_b_count),
    .rec_band_count (rec_band_count),
    .tlast_seen     (loader_tlast_seen),
    .error          (loader_error),
    .error_code     (loader_error_code)
  );

  assign op_tready = loader_ready & core_rst_sync_n & core_rst_n;

  // Operand banks, two sets of four A banks and two B banks
  logic [3:0]   a_rd_en;
  logic [31:0]  a_rd_addr;
  logic [255:0] a_rd_data;
  logic [1:0]   b_rd_en;
  logic [15:0]  b_rd_addr;
  logic [127:0] b_rd_data;
  logic         read_set;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar i = 0; i < 4; i++) begin : g_a_bank
      spg_operand_bank u_bank (
        .clk       (core_clk),
        .owner_gen (set_full[s]),
        .wr_en     (a_wr_en[i] & (fill_set == s)),
        .wr_addr   (a_wr_addr[8*i +: 8]),
        .wr_data   (a_wr_data[32*i +: 32]),
        .rd_en     (a_rd_en[i] & (read_set == s)),
        .rd_addr   (a_rd_addr[8*i +: 8]),
        .rd_data   (a_rd_data[128*s + 32*i +: 32])
      );
    end

    for (genvar j = 0; j < 2; j++) begin : g_b_bank
      spg_operand_bank u_bank (
        .clk       (core_clk),
        .owner_gen (set_full[s]),
        .wr_en     (b_wr_en[j] & (fill_set == s)),
        .wr_addr   (b_wr_addr[8*j +: 8]),
        .wr_data   (b_wr_data[32*j +: 32]),
        .rd_en     (b_rd_en[j] & (read_set == s)),
        .rd_addr   (b_rd_addr[8*j +: 8]),
        .rd_data   (b_rd_data[64*s + 32*j +: 32])
      );
    end
  end

  // Pair generator
  logic [LANES-1:0]    lane_valid;
  logic [16*LANES-1:0] lane_a;
  logic [16*LANES-1:0] lane_b;
  logic [12*LANES-1:0] lane_row;
  logic [12*LANES-1:0] lane_col;
  logic [3*LANES-1:0]  lane_band;
  logic [4*LANES-1:0]  lane_kstep;
  logic [10*E-1:0]     acc_len;

  spg_pair_gen #(.E(E)) u_pair_gen (
    .clk            (product_clk),
    .rst            (core_rst),
    .job_start      (job_start),
    .abort          (abort),
    .band_limit     (band_limit),
    .set_full       (set_full),
    .set_ksteps     (set_ksteps),
    .set_last       (set_last),
    .set_release    (set_release),
    .rec_a_count    (rec_a_count),
    .rec_b_count    (rec_b_count),
    .rec_band_count (rec_band_count),
    .read_set       (read_set),
    .a_rd_en        (a_rd_en),
    .a_rd_addr      (a_rd_addr),
    .a_rd_data      (a_rd_data),
    .b_rd_en        (b_rd_en),
    .b_rd_addr      (b_rd_addr),
    .b_rd_data      (b_rd_data),
    .acc_len        (acc_len),
    .chunk_req      (chunk_req),
    .chunk_ksteps   (chunk_ksteps),
    .chunk_done     (chunk_done),
    .job_end        (gen_job_end),
    .error          (gen_error),
    .error_code     (gen_error_code),
    .lane_valid     (lane_valid),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_row       (lane_row),
    .lane_col       (lane_col),
    .lane_band      (lane_band),
    .lane_kstep     (lane_kstep)
  );

  // Multiplier lanes
  logic [LANES-1:0]    product_valid;
  logic [3*LANES-1:0]  product_band;
  logic [4*LANES-1:0]  product_kstep;
  logic [56*LANES-1:0] product_triple;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    spg_mult_lane u_mult_lane (
      .clk        (product_clk),
      .rst        (core_rst),
      .in_valid   (lane_valid[l]),
      .in_a       (lane_a[16*l +: 16]),
      .in_b       (lane_b[16*l +: 16]),
      .in_row     (lane_row[12*l +: 12]),
      .in_col     (lane_col[12*l +: 12]),
      .in_band    (lane_band[3*l +: 3]),
      .in_kstep   (lane_kstep[4*l +: 4]),
      .out_valid  (product_valid[l]),
      .out_band   (product_band[3*l +: 3]),
      .out_kstep  (product_kstep[4*l +: 4]),
      .out_triple (product_triple[56*l +: 56])
    );
  end

  // Sorter and distributor
  logic [LANES-1:0]    sorted_valid;
  logic [3*LANES-1:0]  sorted_band;
  logic [4*LANES-1:0]  sorted_kstep;
  logic [56*LANES-1:0] sorted_triple;

  spg_sorter u_sorter (
    .clk        (product_clk),
    .rst        (core_rst),
    .in_valid   (product_valid),
    .in_band    (product_band),
    .in_kstep   (product_kstep),
    .in_triple  (product_triple),
    .out_valid  (sorted_valid),
    .out_band   (sorted_band),
    .out_kstep  (sorted_kstep),
    .out_triple (sorted_triple)
  );

  logic [2*E-1:0]   band_valid;
  logic [8*E-1:0]   band_kstep;
  logic [112*E-1:0] band_triple;

  spg_distributor #(.E(E)) u_distributor (
    .clk        (product_clk),
    .rst        (core_rst),
    .in_valid   (sorted_valid),
    .in_band    (sorted_band),
    .in_kstep   (sorted_kstep),
    .in_triple  (sorted_triple),
    .out_valid  (band_valid),
    .out_kstep  (band_kstep),
    .out_triple (band_triple)
  );

  // Merge engines, one per row band
  logic [E-1:0]     drain_start;
  logic [E-1:0]     drain_ready;
  logic [2*E-1:0]   drain_valid;
  logic [112*E-1:0] drain_triple;
  logic [E-1:0]     drain_last;

  for (genvar e = 0; e < E; e++) begin : g_engine
    logic engine_clk;

    spg_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (engine_active | core_rst),
      .scan_en (scan_en),
      .gclk    (engine_clk)
    );

    spg_merge_engine u_engine (
      .clk           (engine_clk),
      .rst           (core_rst),
      .job_start     (job_start),
      .in_valid      (band_valid[2*e +: 2]),
      .in_kstep      (band_kstep[8*e +: 8]),
      .in_triple     (band_triple[112*e +: 112]),
      .pass_start    (pass_start),
      .pass_groups   (pass_groups),
      .pass_busy     (pass_busy[e]),
      .pass_in_count (pass_in_count[10*e +: 10]),
      .acc_len       (acc_len[10*e +: 10]),
      .drain_start   (drain_start[e]),
      .drain_ready   (drain_ready[e]),
      .drain_valid   (drain_valid[2*e +: 2]),
      .drain_triple  (drain_triple[112*e +: 112]),
      .drain_last    (drain_last[e])
    );
  end

  // Result packer
  logic packer_valid;

  spg_result_packer #(.E(E)) u_packer (
    .clk              (packer_clk),
    .rst              (core_rst),
    .pack_start       (pack_start),
    .pack_error_start (pack_error_start),
    .pack_error_code  (pack_error_code),
    .pack_done        (pack_done),
    .pack_count       (pack_count),
    .drain_start      (drain_start),
    .drain_ready      (drain_ready),
    .drain_valid      (drain_valid),
    .drain_triple     (drain_triple),
    .drain_last       (drain_last),
    .res_tdata        (res_tdata),
    .res_tkeep        (res_tkeep),
    .res_tlast        (res_tlast),
    .res_tvalid       (packer_valid),
    .res_tready       (res_tready)
  );

  assign res_tvalid = packer_valid & core_rst_sync_n & core_rst_n;

endmodule
