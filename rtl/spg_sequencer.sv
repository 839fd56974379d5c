// Core-side job control and the core side of the start and done crossings. A synchronized start
// request latches the band limits and starts a job; for every chunk the generator closes we let the
// products drain into the run banks, run one or two merge passes on all engines and release the
// generator, and at the end we start the packer (or its error beat after the first error). The
// finished job's status stays in the counters, which have no reset, while done_req offers it to
// the fabric; a fabric seen in reset makes us withdraw the request and offer it again afterwards.
module spg_sequencer #(
  parameter int E = 6
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  start_req,
  output logic                  start_ack,
  input  logic [13*(E-1)-1:0]   config_band_limit,
  output logic                  done_req,
  input  logic                  done_ack,
  output logic [3:0]            status_error_code,
  output logic [31:0]           status_pass_triples,
  output logic [31:0]           status_pass_cycles,
  output logic [31:0]           status_job_cycles,
  output logic [31:0]           status_result_triples,
  output logic                  core_flag,
  input  logic                  fabric_flag,

  output logic [13*(E-1)-1:0]   band_limit,
  output logic                  job_start,
  output logic                  abort,

  input  logic                  loader_error,
  input  logic [3:0]            loader_error_code,
  input  logic                  loader_tlast_seen,

  input  logic                  chunk_req,
  input  logic [3:0]            chunk_ksteps,
  output logic                  chunk_done,
  input  logic                  gen_job_end,
  input  logic                  gen_error,
  input  logic [3:0]            gen_error_code,

  output logic                  pass_start,
  output logic [2:0]            pass_groups,
  input  logic [E-1:0]          pass_busy,
  input  logic [10*E-1:0]       pass_in_count,

  output logic                  pack_start,
  output logic                  pack_error_start,
  output logic [3:0]            pack_error_code,
  input  logic                  pack_done,
  input  logic [31:0]           pack_count,

  output logic                  engine_active,
  output logic                  product_active,
  output logic                  loader_active,
  output logic                  packer_active
);

  // Products reach the run banks within 14 cycles of the generator's last lane
  localparam int PRODUCT_DRAIN = 16;
  localparam int FLAG_CYCLES = 8;
  localparam int CONFIRM_CYCLES = 3;
  localparam int PAIRS = (E + 1) / 2;

  // Crossing synchronizers
  logic start_seen;
  logic ack_seen;
  logic fabric_reset_seen;

  // All three reset to 1: a request or acknowledge counts as low only from a real sample, and the
  // fabric counts as in reset until its flag has been seen clear.
  spg_sync #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk (clk),
    .rst (rst),
    .d   (start_req),
    .q   (start_seen)
  );

  spg_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (done_ack),
    .q   (ack_seen)
  );

  spg_sync #(.RESET_VALUE(1'b1)) u_flag_sync (
    .clk (clk),
    .rst (rst),
    .d   (fabric_flag),
    .q   (fabric_reset_seen)
  );

  // In-reset flag, held until the fabric's request has been seen low
  logic [3:0] flag_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_flag <= 1'b1;
      flag_count <= 4'd0;
    end else begin
      if (flag_count != 4'(FLAG_CYCLES)) begin
        flag_count <= flag_count + 4'd1;
      end
      if ((flag_count == 4'(FLAG_CYCLES)) & ~start_seen) begin
        core_flag <= 1'b0;
      end
    end
  end

  // Job states
  typedef enum logic [3:0] {
    IDLE,
    RUN,
    DRAIN,
    PASS,
    CHUNK_END,
    ABORT,
    PACK,
    TLAST_WAIT,
    OFFER_WAIT,
    OFFER,
    OFFER_ACK_LOW,
    OFFER_CONFIRM
  } state_t;

  state_t state;
  logic   job_active;
  logic   accept;
  logic   error_in;
  logic   running;
  logic [1:0] pass_wait;
  logic   second_pass;
  logic   any_busy;
  logic   error_seen;
  logic [4:0] wait_count;

  assign accept = (state == IDLE) & start_seen & ~core_flag & ~start_ack;
  assign error_in = loader_error | gen_error;
  assign running = (state == RUN) | (state == DRAIN) | (state == PASS) | (state == CHUNK_END);
  // The engines lie across the die, so their busy flags are gathered into a register first
  always_ff @(posedge clk) begin
    if (rst) begin
      any_busy <= 1'b0;
    end else begin
      any_busy <= |pass_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      job_active <= 1'b0;
      packer_active <= 1'b0;
      job_start <= 1'b0;
      abort <= 1'b0;
      chunk_done <= 1'b0;
      pass_start <= 1'b0;
      pass_groups <= 3'd0;
      pack_start <= 1'b0;
      pack_error_start <= 1'b0;
      done_req <= 1'b0;
      pass_wait <= 2'd0;
      second_pass <= 1'b0;
      error_seen <= 1'b0;
      wait_count <= 5'd0;
    end else begin
      job_start <= 1'b0;
      abort <= 1'b0;
      chunk_done <= 1'b0;
      pass_start <= 1'b0;
      pack_start <= 1'b0;
      pack_error_start <= 1'b0;
      if (pass_wait != 2'd0) begin
        pass_wait <= pass_wait - 2'd1;
      end

      if (running & error_in) begin
        abort <= 1'b1;
        error_seen <= 1'b1;
        wait_count <= 5'd0;
        state <= ABORT;
      end else begin
        case (state)
          IDLE: begin
            if (accept) begin
              job_start <= 1'b1;
              job_active <= 1'b1;
              error_seen <= 1'b0;
              state <= RUN;
            end
          end

          RUN: begin
            if (chunk_req) begin
              wait_count <= 5'd0;
              state <= DRAIN;
            end else if (gen_job_end) begin
              pack_start <= 1'b1;
              packer_active <= 1'b1;
              state <= PACK;
            end
          end

          DRAIN: begin
            wait_count <= wait_count + 5'd1;
            if (wait_count == 5'(PRODUCT_DRAIN - 1)) begin
              pass_start <= 1'b1;
              pass_groups <= 3'(chunk_ksteps >> 2) + 3'd1;
              pass_wait <= 2'd2;
              second_pass <= chunk_ksteps >= 4'd4;
              state <= PASS;
            end
          end

          // pass_busy rises the cycle after pass_start and reaches the register a cycle later, so the
          // first two cycles are not looked at
          PASS: begin
            if ((pass_wait == 2'd0) && !any_busy) begin
              if (second_pass) begin
                pass_start <= 1'b1;
                pass_groups <= 3'd1;
                pass_wait <= 2'd2;
                second_pass <= 1'b0;
              end else begin
                chunk_done <= 1'b1;
                state <= CHUNK_END;
              end
            end
          end

          // The generator drops chunk_req on the edge that takes chunk_done
          CHUNK_END: begin
            state <= RUN;
          end

          ABORT: begin
            if (wait_count != 5'(PRODUCT_DRAIN)) begin
              wait_count <= wait_count + 5'd1;
            end else if (!any_busy) begin
              pack_error_start <= 1'b1;
              packer_active <= 1'b1;
              state <= PACK;
            end
          end

          PACK: begin
            if (pack_done) begin
              packer_active <= 1'b0;
              if (error_seen & ~loader_tlast_seen) begin
                state <= TLAST_WAIT;
              end else begin
                job_active <= 1'b0;
                state <= OFFER_WAIT;
              end
            end
          end

          // An errored job completes only once its stream has been discarded up to op_tlast, so
          // that a START after the completion never takes the tail of the old stream.
          TLAST_WAIT: begin
            if (loader_tlast_seen) begin
              job_active <= 1'b0;
              state <= OFFER_WAIT;
            end
          end

          // The done request waits for the start handshake to end, so the fabric never sees a
          // completion before the acknowledge of its start.
          OFFER_WAIT: begin
            if (!start_ack && !fabric_reset_seen && !ack_seen) begin
              done_req <= 1'b1;
              state <= OFFER;
            end
          end

          OFFER: begin
            if (fabric_reset_seen) begin
              done_req <= 1'b0;
              state <= OFFER_WAIT;
            end else if (ack_seen) begin
              done_req <= 1'b0;
              state <= OFFER_ACK_LOW;
            end
          end

          OFFER_ACK_LOW: begin
            if (fabric_reset_seen) begin
              state <= OFFER_WAIT;
            end else if (!ack_seen) begin
              wait_count <= 5'd0;
              state <= OFFER_CONFIRM;
            end
          end

          // A fabric reset lowers done_ack and raises fabric_flag on one edge, and the two
          // synchronizers may show them a cycle apart, so we look for the flag a little longer.
          OFFER_CONFIRM: begin
            wait_count <= wait_count + 5'd1;
            if (fabric_reset_seen) begin
              state <= OFFER_WAIT;
            end else if (wait_count == 5'(CONFIRM_CYCLES - 1)) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Start acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack <= 1'b0;
    end else if (accept) begin
      start_ack <= 1'b1;
    end else if (!start_seen) begin
      start_ack <= 1'b0;
    end
  end

  // Band limits of the job
  for (genvar b = 0; b < E - 1; b++) begin : g_limit
    localparam logic [12:0] LIMIT_RESET = 13'((b + 1) * 4096 / E);

    always_ff @(posedge clk) begin
      if (rst) begin
        band_limit[13*b +: 13] <= LIMIT_RESET;
      end else if (accept) begin
        band_limit[13*b +: 13] <= config_band_limit[13*b +: 13];
      end
    end
  end

  // Clock gate enables
  logic loader_drain;

  // After an error the loader keeps its clock until it has taken the job's op_tlast
  always_ff @(posedge clk) begin
    if (rst) begin
      loader_drain <= 1'b0;
    end else if (accept | loader_tlast_seen) begin
      loader_drain <= 1'b0;
    end else if (running & error_in) begin
      loader_drain <= 1'b1;
    end
  end

  assign engine_active = job_active;
  assign product_active = job_active;
  assign loader_active = job_active | loader_drain;

  // Error code, first error only
  logic [3:0] error_code;

  always_ff @(posedge clk) begin
    if (accept) begin
      error_code <= 4'd0;
    end else if (running & error_in) begin
      error_code <= loader_error ? loader_error_code : gen_error_code;
    end
  end

  assign pack_error_code = error_code;
  assign status_error_code = error_code;

  // Job and pass cycles
  logic [31:0] job_cycles;
  logic [31:0] pass_cycles;

  always_ff @(posedge clk) begin
    if (accept) begin
      job_cycles <= 32'd0;
    end else if (job_active) begin
      job_cycles <= job_cycles + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pass_cycles <= 32'd0;
    end else if (pass_start | any_busy) begin
      pass_cycles <= pass_cycles + 32'd1;
    end
  end

  // Pass input triples: pair sums, total, accumulate
  logic        count_take;
  logic        pair_valid;
  logic        total_valid;
  logic [10:0] pair_sum [PAIRS];
  logic [12:0] total_next;
  logic [12:0] total;
  logic [31:0] pass_triples;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_take <= 1'b0;
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      count_take <= pass_start;
      pair_valid <= count_take;
      total_valid <= pair_valid;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    if (2 * p + 1 < E) begin : g_two
      always_ff @(posedge clk) begin
        if (count_take) begin
          pair_sum[p] <= {1'b0, pass_in_count[20*p +: 10]} + {1'b0, pass_in_count[20*p+10 +: 10]};
        end
      end
    end else begin : g_one
      always_ff @(posedge clk) begin
        if (count_take) begin
          pair_sum[p] <= {1'b0, pass_in_count[20*p +: 10]};
        end
      end
    end
  end

  always_comb begin
    total_next = 13'd0;
    for (int p = 0; p < PAIRS; p++) begin
      total_next = total_next + 13'(pair_sum[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      total <= total_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pass_triples <= 32'd0;
    end else if (total_valid) begin
      pass_triples <= pass_triples + 32'(total);
    end
  end

  // Result triples
  logic [31:0] result_triples;

  always_ff @(posedge clk) begin
    if ((state == PACK) & pack_done) begin
      result_triples <= error_seen ? 32'd0 : pack_count;
    end
  end

  assign status_pass_triples = pass_triples;
  assign status_pass_cycles = pass_cycles;
  assign status_job_cycles = job_cycles;
  assign status_result_triples = result_triples;

endmodule
