`timescale 1ns/1ps

// Fold unit checked against the records of fold_unit_vectors.py
module fold_unit_tb;

  localparam int STIMULUS_WORDS = 1 << 19;
  localparam int RECORD_WORDS = 1 << 18;
  localparam int MESSAGE_LIMIT = 10;

  // Stimulus kinds
  localparam logic [1:0] TOKEN = 2'd0;
  localparam logic [1:0] CLEAR = 2'd2;
  localparam logic [1:0] RESET = 2'd3;

  // A record leaves the line of ten stages well within this many cycles of the token that closes it
  int latency_limit = 16;
  int drain_cycles = 64;

  // Clock
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Ports
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_end = 1'b0;
  logic [57:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic        out_has_triple;
  logic        out_group_end;
  logic [55:0] out_triple;

  spg_fold_unit dut (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .in_valid       (in_valid),
    .in_end         (in_end),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_has_triple (out_has_triple),
    .out_group_end  (out_group_end),
    .out_triple     (out_triple)
  );

  // Vectors, each file led by its word count. A stimulus word is {kind[1:0], closes a record, 2'b0, in_end,
  // in_data[57:0]} and a record word {6'b0, has_triple, group_end, triple[55:0]}.
  logic [63:0] stimulus [STIMULUS_WORDS];
  logic [63:0] records [RECORD_WORDS];
  int          stimulus_count;
  int          record_count;
  string       folder = ".";

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/records.hex"}, records);
    stimulus_count = int'(stimulus[0]);
    record_count = int'(records[0]);
    if ($isunknown(stimulus[0]) || $isunknown(records[0]) || stimulus_count < 1 || record_count < 1) begin
      $fatal(1, "no vectors in %s", folder);
    end
  end

  // Counters
  int entry_index = 1;
  int cycle = 0;
  int errors = 0;
  int tokens = 0;
  int record_index = 1;
  int ready_low = 0;
  int drained = 0;
  int dropped = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int close_cycles [$];
  bit started = 1'b0;
  logic [63:0] entry;

  function automatic string describe(logic has_triple, logic group_end, logic [55:0] triple);
    if (!has_triple) begin
      return $sformatf("empty group, group_end %b", group_end);
    end
    return $sformatf("key %06h sum %08h, group_end %b", triple[55:32], triple[31:0], group_end);
  endfunction

  // Messages are limited for each kind, so that a stalling unit still shows its first record failures
  task automatic fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic fail_ready(string message);
    ready_low++;
    if (ready_low <= MESSAGE_LIMIT) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    end
  endtask

  // Drive the current entry between clock edges
  always @(negedge clk) begin
    entry = (entry_index <= stimulus_count) ? stimulus[entry_index] : 64'h4000_0000_0000_0000;
    rst = (entry[63:62] == RESET);
    clear = (entry[63:62] == CLEAR);
    in_valid = (entry[63:62] == TOKEN);
    in_end = entry[58];
    in_data = entry[57:0];
  end

  task automatic check_record();
    logic [63:0] expected;
    int          latency;

    if (record_index > record_count) begin
      fail($sformatf("a record beyond the %0d expected: %s", record_count,
        describe(out_has_triple, out_group_end, out_triple)));
    end else begin
      expected = records[record_index];
      if (out_has_triple !== expected[57] || out_group_end !== expected[56]
          || (expected[57] && out_triple !== expected[55:0])) begin
        fail($sformatf("record %0d is %s, expected %s", record_index,
          describe(out_has_triple, out_group_end, out_triple), describe(expected[57], expected[56], expected[55:0])));
      end
    end
    record_index++;

    if (close_cycles.size() == 0) begin
      fail("a record without a token that closed it");
    end else begin
      latency = cycle - close_cycles.pop_front();
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
      if (latency > latency_limit) begin
        fail($sformatf("record %0d left %0d cycles after the token that closed it", record_index - 1, latency));
      end
    end
  endtask

  task automatic finish_run();
    if (record_index <= record_count) begin
      fail($sformatf("%0d of %0d records never left", record_count - record_index + 1, record_count));
    end
    $display("fold unit: %0d cycles, %0d tokens, %0d records checked, %0d failed, %0d dropped by a clear or reset",
      cycle, tokens, record_index - 1 - dropped, errors, dropped);
    $display("fold unit: in_ready low in %0d cycles, latency %0d to %0d cycles", ready_low, latency_min, latency_max);
    if (errors == 0 && ready_low == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $fatal(1, "%0d checks failed, in_ready low in %0d cycles", errors, ready_low);
  endtask

  // Sample at the edge, as the unit does
  always @(posedge clk) begin
    cycle++;

    // The tree never waits
    if (started && !rst && !clear && in_ready !== 1'b1) begin
      if (!in_valid) begin
        fail_ready($sformatf("in_ready is %b", in_ready));
      end else if (in_end) begin
        fail_ready($sformatf("in_ready is %b with an end mark waiting", in_ready));
      end else begin
        fail_ready($sformatf("in_ready is %b with a term waiting (input %0d, key %06h)", in_ready, in_data[57:56],
          in_data[55:32]));
      end
    end

    // Records in input order
    if (started) begin
      if (out_valid === 1'b1) begin
        check_record();
      end else if (out_valid !== 1'b0) begin
        fail("out_valid is unknown");
      end
    end

    // A clear or reset drops the records that are still due
    if (rst || clear) begin
      dropped += close_cycles.size();
      record_index += close_cycles.size();
      close_cycles.delete();
      started = 1'b1;
    end

    // Next entry; a token waits while in_ready is low
    if (entry_index <= stimulus_count) begin
      if (!in_valid) begin
        entry_index++;
      end else if (in_ready === 1'b1) begin
        tokens++;
        if (entry[61]) begin
          close_cycles.push_back(cycle);
        end
        entry_index++;
      end
    end else begin
      drained++;
      if (drained == drain_cycles) begin
        finish_run();
      end
    end
  end

endmodule
