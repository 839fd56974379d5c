// Register file on the fabric clock and the fabric side of the start and done crossings. START
// loads the band limits into holding registers and raises start_req until the core acknowledges;
// a completion is taken from the core's holding registers when done_req is seen, and a core seen
// in reset abandons the running job. After its own reset the fabric flag stays set until done_req
// has been seen low, so a completion that was in flight is offered again and then taken.
module spg_regs #(
  parameter int E = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n_async,

  input  logic                  ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic                  ahb_hmastlock,
  input  logic [31:0]           ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  output logic                  irq,

  output logic                  start_req,
  output logic [13*(E-1)-1:0]   config_band_limit,
  input  logic                  start_ack,
  input  logic                  done_req,
  output logic                  done_ack,
  input  logic [3:0]            status_error_code,
  input  logic [31:0]           status_pass_triples,
  input  logic [31:0]           status_pass_cycles,
  input  logic [31:0]           status_job_cycles,
  input  logic [31:0]           status_result_triples,

  output logic                  fabric_flag,
  input  logic                  core_flag
);

  localparam int LIMITS = E - 1;
  localparam logic [31:0] ID_VALUE = 32'h5347_0100 | 32'(E);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'd3;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] WORD_BAND_LIMIT = 10'd8;
  localparam logic [9:0] WORD_PASS_TRIPLES = 10'd16;
  localparam logic [9:0] WORD_PASS_CYCLES = 10'd17;
  localparam logic [9:0] WORD_JOB_CYCLES = 10'd18;
  localparam logic [9:0] WORD_RESULT_TRIPLES = 10'd19;

  // Crossing synchronizers
  logic ack_seen;
  logic done_seen;
  logic core_reset_seen;

  // The start acknowledge and the done request reset to 1, so that only a real low sample counts
  spg_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (start_ack),
    .q   (ack_seen)
  );

  spg_sync #(.RESET_VALUE(1'b1)) u_done_sync (
    .clk (clk),
    .rst (rst),
    .d   (done_req),
    .q   (done_seen)
  );

  spg_sync u_flag_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_flag),
    .q   (core_reset_seen)
  );

  // Bus front
  logic        busy;
  logic [31:0] read_data;
  logic        address_take;
  logic [9:0]  word;
  logic        write_commit;

  spg_ahb_front u_front (
    .clk           (clk),
    .rst           (rst),
    .rst_n_async   (rst_n_async),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:2]),
    .ahb_transfer  (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .start_blocked (busy | core_reset_seen),
    .read_data     (read_data),
    .address_take  (address_take),
    .word          (word),
    .write_commit  (write_commit)
  );

  // Events
  logic start_owed;
  logic control_commit;
  logic start_accept;
  logic completion;
  logic completion_taken;
  logic abandon;
  logic job_error;

  assign control_commit = write_commit & (word == WORD_CONTROL);
  assign start_accept = control_commit & ahb_hwdata[0];
  assign completion = done_seen & ~done_ack & ~fabric_flag & ~core_reset_seen & ~control_commit;
  assign abandon = core_reset_seen & busy;
  assign job_error = status_error_code != 4'd0;

  // A completion seen while a start is still owed belongs to a job that ran across a fabric
  // reset, so we acknowledge it without reporting it.
  assign completion_taken = completion & ~start_owed;

  // In-reset flag
  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_flag <= 1'b1;
    end else if (!done_seen) begin
      fabric_flag <= 1'b0;
    end
  end

  // Start handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      start_owed <= 1'b0;
      start_req <= 1'b0;
    end else if (core_reset_seen) begin
      start_owed <= 1'b0;
      start_req <= 1'b0;
    end else if (start_accept) begin
      start_owed <= 1'b1;
    end else if (start_req & ack_seen) begin
      start_owed <= 1'b0;
      start_req <= 1'b0;
    end else if (start_owed & ~ack_seen) begin
      start_req <= 1'b1;
    end
  end

  // Done handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      done_ack <= 1'b0;
    end else if (completion) begin
      done_ack <= 1'b1;
    end else if (!done_seen) begin
      done_ack <= 1'b0;
    end
  end

  // STATUS
  logic       done;
  logic       error;
  logic       abandoned;
  logic [3:0] error_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      abandoned <= 1'b0;
      error_code <= 4'd0;
    end else if (start_accept) begin
      busy <= 1'b1;
      done <= 1'b0;
      error <= 1'b0;
      abandoned <= 1'b0;
      error_code <= 4'd0;
    end else if (completion_taken) begin
      busy <= 1'b0;
      done <= 1'b1;
      error <= job_error;
      error_code <= status_error_code;
    end else if (abandon) begin
      busy <= 1'b0;
      abandoned <= 1'b1;
    end
  end

  // Counters of the last job
  logic [31:0] pass_triples;
  logic [31:0] pass_cycles;
  logic [31:0] job_cycles;
  logic [31:0] result_triples;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_triples <= 32'd0;
      pass_cycles <= 32'd0;
      job_cycles <= 32'd0;
      result_triples <= 32'd0;
    end else if (completion_taken) begin
      pass_triples <= status_pass_triples;
      pass_cycles <= status_pass_cycles;
      job_cycles <= status_job_cycles;
      result_triples <= status_result_triples;
    end
  end

  // Interrupts, set wins over write-one-to-clear
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign irq_set = {abandon, completion_taken & job_error, completion_taken};
  assign irq_clear = (write_commit & (word == WORD_IRQ_STATUS)) ? ahb_hwdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 3'd0;
    end else if (write_commit & (word == WORD_IRQ_ENABLE)) begin
      irq_enable <= ahb_hwdata[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Band limits, taken into the holding registers at START
  logic [12:0] band_limit [LIMITS];

  for (genvar b = 0; b < LIMITS; b++) begin : g_limit
    localparam logic [12:0] LIMIT_RESET = 13'((b + 1) * 4096 / E);

    always_ff @(posedge clk) begin
      if (rst) begin
        band_limit[b] <= LIMIT_RESET;
      end else if (write_commit & (word == WORD_BAND_LIMIT + 10'(b))) begin
        band_limit[b] <= ahb_hwdata[12:0];
      end
    end

    always_ff @(posedge clk) begin
      if (start_accept) begin
        config_band_limit[13*b +: 13] <= band_limit[b];
      end
    end
  end

  // Read select, decoded in the address phase so that the data phase only has a one-hot mux to the port
  localparam int SOURCES = 8 + LIMITS;

  logic [SOURCES-1:0] read_select;
  logic [SOURCES-1:0] select_next;
  logic [31:0]        source [SOURCES];

  always_comb begin
    select_next = '0;
    select_next[0] = ahb_haddr[11:2] == WORD_ID;
    select_next[1] = ahb_haddr[11:2] == WORD_STATUS;
    select_next[2] = ahb_haddr[11:2] == WORD_IRQ_STATUS;
    select_next[3] = ahb_haddr[11:2] == WORD_IRQ_ENABLE;
    select_next[4] = ahb_haddr[11:2] == WORD_PASS_TRIPLES;
    select_next[5] = ahb_haddr[11:2] == WORD_PASS_CYCLES;
    select_next[6] = ahb_haddr[11:2] == WORD_JOB_CYCLES;
    select_next[7] = ahb_haddr[11:2] == WORD_RESULT_TRIPLES;
    for (int b = 0; b < LIMITS; b++) begin
      select_next[8 + b] = ahb_haddr[11:2] == WORD_BAND_LIMIT + 10'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      read_select <= select_next;
    end
  end

  // Read data
  assign source[0] = ID_VALUE;
  assign source[1] = {20'd0, error_code, 3'd0, core_reset_seen, abandoned, error, done, busy};
  assign source[2] = {29'd0, irq_status};
  assign source[3] = {29'd0, irq_enable};
  assign source[4] = pass_triples;
  assign source[5] = pass_cycles;
  assign source[6] = job_cycles;
  assign source[7] = result_triples;

  for (genvar b = 0; b < LIMITS; b++) begin : g_source
    assign source[8 + b] = {19'd0, band_limit[b]};
  end

  always_comb begin
    read_data = 32'd0;
    for (int i = 0; i < SOURCES; i++) begin
      read_data = read_data | (read_select[i] ? source[i] : 32'd0);
    end
  end

endmodule
