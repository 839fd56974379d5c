--- a/tb/scutum_spgemm_tb.sv
+++ b/tb/scutum_spgemm_tb.sv
@@ -1460,6 +1460,503 @@
     $display("FIGURE cycles %0d", sum_job_cycles);
   endtask
 
+  // Merge rate on keys of up to four terms in a group. The jobs are built here with their expected
+  // tiles, by the set, chunk, pass and fold rules of the specification. PASS_CYCLES may exceed the
+  // triples that the busiest engine reads in each pass by at most FILL cycles a pass, which covers the
+  // start of the pass, the merge tree, the fold line and the last writes.
+  localparam int FILL = 25;
+
+  // BF16 product of two normal or zero operands
+  function automatic logic [31:0] bf16_product(input logic [15:0] a, input logic [15:0] b);
+    logic        sign;
+    logic [15:0] significand;
+    logic [22:0] fraction;
+    int          exponent;
+
+    sign = a[15] ^ b[15];
+    if (a[14:7] == 8'h00 || b[14:7] == 8'h00) begin
+      return {sign, 31'h0};
+    end
+    significand = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
+    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
+    if (significand[15]) begin
+      exponent++;
+      fraction = {significand[14:0], 8'h00};
+    end
+    else begin
+      fraction = {significand[13:0], 9'h000};
+    end
+    if (exponent <= 0) begin
+      return {sign, 31'h0};
+    end
+    if (exponent >= 255) begin
+      return {sign, 8'hFF, 23'h0};
+    end
+    return {sign, 8'(exponent), fraction};
+  endfunction
+
+  // FP32 sum of finite operands, rounded to nearest even, with the flushing rules of the interface
+  function automatic logic [31:0] fp32_sum(input logic [31:0] x, input logic [31:0] y);
+    int     x_exponent;
+    int     y_exponent;
+    int     low_exponent;
+    int     exponent;
+    int     length;
+    int     shift;
+    longint total;
+    longint magnitude;
+    longint significand;
+    longint remainder;
+    longint half;
+    logic   sign;
+
+    x_exponent = int'(x[30:23]);
+    y_exponent = int'(y[30:23]);
+    if (x_exponent == 0 && y_exponent == 0) begin
+      return {x[31] & y[31], 31'h0};
+    end
+    if (y_exponent == 0) begin
+      return x;
+    end
+    if (x_exponent == 0) begin
+      return y;
+    end
+
+    // An operand 30 binades down is below a quarter of the other's last place, so it cannot round
+    if (x_exponent - y_exponent > 30) begin
+      return x;
+    end
+    if (y_exponent - x_exponent > 30) begin
+      return y;
+    end
+
+    // Exact sum on the smaller operand's scale
+    low_exponent = x_exponent < y_exponent ? x_exponent : y_exponent;
+    total = longint'({1'b1, x[22:0]}) << (x_exponent - low_exponent);
+    if (x[31]) begin
+      total = -total;
+    end
+    magnitude = longint'({1'b1, y[22:0]}) << (y_exponent - low_exponent);
+    total += y[31] ? -magnitude : magnitude;
+    if (total == 0) begin
+      return 32'h0;
+    end
+    sign = total < 0;
+    magnitude = sign ? -total : total;
+    length = 0;
+    while ((magnitude >> length) != 0) begin
+      length++;
+    end
+
+    // Round to 24 bits
+    if (length > 24) begin
+      shift = length - 24;
+      significand = magnitude >> shift;
+      remainder = magnitude & ((64'd1 << shift) - 1);
+      half = 64'd1 << (shift - 1);
+      if (remainder > half || (remainder == half && significand[0])) begin
+        significand++;
+      end
+      if (significand == 64'd1 << 24) begin
+        significand = significand >> 1;
+        shift++;
+      end
+      exponent = low_exponent + shift;
+    end
+    else begin
+      significand = magnitude << (24 - length);
+      exponent = low_exponent + length - 24;
+    end
+
+    if (exponent <= 0) begin
+      return {sign, 31'h0};
+    end
+    if (exponent >= 255) begin
+      return {sign, 8'hFF, 23'h0};
+    end
+    return {sign, 8'(exponent), significand[22:0]};
+  endfunction
+
+  // Sum of one key's terms in a group, ((v0 + v1) + (v2 + v3)) with missing terms left out
+  function automatic logic [31:0] group_sum(input logic [3:0] present, input logic [3:0][31:0] values);
+    logic [31:0] low;
+    logic [31:0] high;
+
+    low = present[0] ? values[0] : values[1];
+    if (present[0] && present[1]) begin
+      low = fp32_sum(values[0], values[1]);
+    end
+    high = present[2] ? values[2] : values[3];
+    if (present[2] && present[3]) begin
+      high = fp32_sum(values[2], values[3]);
+    end
+    if (present[1:0] == 2'b00) begin
+      return high;
+    end
+    if (present[3:2] == 2'b00) begin
+      return low;
+    end
+    return fp32_sum(low, high);
+  endfunction
+
+  // Operand values: normal BF16 numbers from 2^-8 to 2^8, so that every product is normal and the
+  // order of a sum shows in its rounding
+  int fold_values_drawn = 0;
+
+  function automatic logic [15:0] next_operand_value();
+    logic [31:0] mixed;
+
+    fold_values_drawn++;
+    mixed = 32'(fold_values_drawn) * 32'h9E37_79B9;
+    mixed ^= mixed >> 15;
+    mixed *= 32'h85EB_CA6B;
+    mixed ^= mixed >> 13;
+    return {mixed[31], 8'(119 + int'(mixed[19:16])), mixed[6:0]};
+  endfunction
+
+  // The job being built. Keys are {band, column, row}, so that ascending keys give the tile's order.
+  logic [31:0]       fold_elements [$];
+  logic [15:0][31:0] chunk_values [longint];
+  logic [15:0]       chunk_present [longint];
+  logic [31:0]       accumulated [longint];
+  int                accumulated_keys [E];
+  int                chunk_ksteps;
+  int                chunk_products [E];
+  int                set_ksteps;
+  int                set_a_entries;
+  int                set_b_entries;
+  longint            fold_pass_triples;
+  longint            busiest_reads;
+  int                fold_passes;
+
+  task automatic fold_job_begin();
+    fold_elements.delete();
+    chunk_values.delete();
+    chunk_present.delete();
+    accumulated.delete();
+    accumulated_keys = '{default: 0};
+    chunk_ksteps = 0;
+    chunk_products = '{default: 0};
+    set_ksteps = 0;
+    set_a_entries = 0;
+    set_b_entries = 0;
+    fold_pass_triples = 0;
+    busiest_reads = 0;
+    fold_passes = 0;
+    for (int word = 0; word < RECORD_WORDS; word++) begin
+      records[RECORD_WORDS + word] = '0;
+    end
+    for (int b = 0; b < E - 1; b++) begin
+      records[RECORD_WORDS + WORD_BAND_LIMITS + b] = (b + 1) * 4096 / E;
+    end
+  endtask
+
+  // Starts a key's entry in the chunk with no terms. An entry made by writing one term would start its
+  // other terms at the element type's default, which is not zero in every simulator.
+  function automatic void chunk_key(input longint key);
+    if (!chunk_present.exists(key)) begin
+      chunk_present[key] = '0;
+      chunk_values[key] = '0;
+    end
+  endfunction
+
+  // Adds one pass: the triples each engine reads in it, and the busiest engine's count
+  task automatic count_pass(input int reads[E]);
+    int most;
+
+    most = 0;
+    for (int b = 0; b < E; b++) begin
+      fold_pass_triples += reads[b];
+      most = reads[b] > most ? reads[b] : most;
+    end
+    busiest_reads += most;
+    fold_passes++;
+  endtask
+
+  // Merges the chunk: a pass over groups of four directory entries, then a pass over the group outputs
+  // if there is more than one group
+  task automatic close_chunk();
+    int                groups;
+    int                first_reads[E];
+    int                second_reads[E];
+    int                band;
+    logic [3:0]        present;
+    logic [3:0][31:0]  values;
+    logic [3:0]        outputs;
+    logic [3:0][31:0]  sums;
+
+    if (chunk_ksteps == 0) begin
+      return;
+    end
+    groups = chunk_ksteps / 4 + 1;
+    first_reads = '{default: 0};
+    second_reads = '{default: 0};
+    foreach (accumulated[key]) begin
+      chunk_key(key);
+      chunk_values[key][0] = accumulated[key];
+      chunk_present[key][0] = 1'b1;
+    end
+    accumulated.delete();
+    accumulated_keys = '{default: 0};
+
+    foreach (chunk_present[key]) begin
+      band = int'(key >> 24);
+      outputs = '0;
+      sums = '0;
+      for (int group = 0; group < groups; group++) begin
+        for (int term = 0; term < 4; term++) begin
+          present[term] = chunk_present[key][4 * group + term];
+          values[term] = chunk_values[key][4 * group + term];
+        end
+        first_reads[band] += $countones(present);
+        if (present != 4'b0000) begin
+          outputs[group] = 1'b1;
+          sums[group] = group_sum(present, values);
+          second_reads[band]++;
+        end
+      end
+      accumulated[key] = groups > 1 ? group_sum(outputs, sums) : sums[0];
+      accumulated_keys[band]++;
+    end
+
+    count_pass(first_reads);
+    if (groups > 1) begin
+      count_pass(second_reads);
+    end
+    chunk_values.delete();
+    chunk_present.delete();
+    chunk_ksteps = 0;
+    chunk_products = '{default: 0};
+  endtask
+
+  // Appends a k-step of the given rows and columns with fresh values, and applies the set and chunk
+  // rules before it
+  task automatic add_kstep(input int rows[$], input int columns[$]);
+    logic [15:0] row_values[$];
+    logic [15:0] column_value;
+    int          products[E];
+    int          bands[$];
+    logic        fits;
+    longint      key;
+
+    if (set_ksteps == 15 || set_a_entries + rows.size() > 1024 || set_b_entries + columns.size() > 512) begin
+      close_chunk();
+      set_ksteps = 0;
+      set_a_entries = 0;
+      set_b_entries = 0;
+    end
+    products = '{default: 0};
+    foreach (rows[i]) begin
+      bands.push_back(row_band(0, rows[i]));
+      products[bands[i]] += columns.size();
+    end
+    fits = 1'b1;
+    for (int b = 0; b < E; b++) begin
+      if (accumulated_keys[b] + chunk_products[b] + products[b] > 512) begin
+        fits = 1'b0;
+      end
+    end
+    if (chunk_ksteps == 15 || !fits) begin
+      if (chunk_ksteps == 0) begin
+        fail("fold rate: a job's k-step does not fit beside the accumulated run");
+      end
+      close_chunk();
+    end
+
+    fold_elements.push_back({2'b00, 2'b00, 12'(rows.size()), 16'(columns.size())});
+    foreach (rows[i]) begin
+      row_values.push_back(next_operand_value());
+      fold_elements.push_back({2'b01, 2'b00, 12'(rows[i]), row_values[i]});
+    end
+    foreach (columns[j]) begin
+      column_value = next_operand_value();
+      fold_elements.push_back({2'b10, 2'b00, 12'(columns[j]), column_value});
+      foreach (rows[i]) begin
+        key = (longint'(bands[i]) << 24) | (longint'(columns[j]) << 12) | longint'(rows[i]);
+        chunk_key(key);
+        chunk_values[key][chunk_ksteps + 1] = bf16_product(row_values[i], column_value);
+        chunk_present[key][chunk_ksteps + 1] = 1'b1;
+      end
+    end
+    for (int b = 0; b < E; b++) begin
+      chunk_products[b] += products[b];
+    end
+    chunk_ksteps++;
+    set_ksteps++;
+    set_a_entries += rows.size();
+    set_b_entries += columns.size();
+  endtask
+
+  // Ends the job: eight elements a beat and the rest in the last, the expected tile eight triples a
+  // beat, and the job's record in slot 0
+  task automatic fold_job_end();
+    int          beats;
+    int          slot;
+    int          triples;
+    logic [31:0] element;
+
+    close_chunk();
+    beats = (fold_elements.size() + 7) / 8;
+    for (int beat = 0; beat < beats; beat++) begin
+      u_source.beats[beat] = '0;
+      for (slot = 0; slot < 8 && 8 * beat + slot < fold_elements.size(); slot++) begin
+        element = fold_elements[8 * beat + slot];
+        u_source.beats[beat][32 * slot +: 32] = element;
+        u_source.beats[beat][256 + 4 * slot +: 4] = 4'hF;
+      end
+      u_source.beats[beat][288] = (beat == beats - 1);
+    end
+
+    triples = 0;
+    foreach (accumulated[key]) begin
+      if (triples % 8 == 0) begin
+        u_sink.beats[triples / 8] = '0;
+      end
+      slot = triples % 8;
+      u_sink.beats[triples / 8][64 * slot +: 64] = {8'h00, 12'(key), 12'(key >> 12), accumulated[key]};
+      u_sink.beats[triples / 8][512 + 8 * slot +: 8] = 8'hFF;
+      triples++;
+    end
+    u_sink.beats[(triples + 7) / 8 - 1][576] = 1'b1;
+
+    records[RECORD_WORDS + WORD_OPERAND_BEATS] = beats;
+    records[RECORD_WORDS + WORD_RESULT_BEATS] = (triples + 7) / 8;
+    records[RECORD_WORDS + WORD_CODE_MASK] = 32'h1;
+    records[RECORD_WORDS + WORD_RESULT_TRIPLES] = triples;
+    records[RECORD_WORDS + WORD_PASS_TRIPLES] = 32'(fold_pass_triples);
+    records[RECORD_WORDS + WORD_FLAGS] = 32'h1;
+    records[RECORD_WORDS + WORD_CYCLES] = 32'(beats + 2 * fold_pass_triples + triples + 100 * fold_passes);
+    case_jobs = 1;
+    operand_first[0] = 0;
+    result_first[0] = 0;
+  endtask
+
+  // Runs the built job with the band limits at their reset values, and holds PASS_CYCLES to the bound
+  task automatic run_fold_job(input string name);
+    logic [31:0] pass_triples;
+    logic [31:0] pass_cycles;
+    longint      bound;
+
+    fold_job_end();
+    run_job(0, 1'b0, HOOK_NONE);
+    reg_read(PASS_TRIPLES, pass_triples);
+    reg_read(PASS_CYCLES, pass_cycles);
+    bound = busiest_reads + FILL * fold_passes;
+    $display("fold rate, %s: PASS_TRIPLES %0d, PASS_CYCLES %0d, R %0d, P %0d, bound %0d, %0.1f cycles a pass over R",
+             name, pass_triples, pass_cycles, busiest_reads, fold_passes, bound,
+             real'(longint'(pass_cycles) - busiest_reads) / real'(fold_passes));
+    if (64'(pass_cycles) > bound) begin
+      fail($sformatf("fold rate, %s: PASS_CYCLES %0d over %0d, the reads of the busiest engine (%0d) and %0d cycles for each of %0d passes",
+                     name, pass_cycles, bound, busiest_reads, FILL, fold_passes));
+    end
+  endtask
+
+  // Set 0: row 100 against columns 0 to width - 1, then 14 empty k-steps. Set 1: three k-steps that
+  // each take a subset of those columns, on row 100, so that with the accumulated run the keys have
+  // the terms of the shape (four; three and four; two and four; three and one, alternating). With
+  // spread set, the three k-steps take rows 100, 101 and 102 instead, and no key has more than two terms.
+  localparam int FOUR_TERMS = 0;
+  localparam int THREE_FOUR = 1;
+  localparam int TWO_FOUR = 2;
+  localparam int THREE_ONE = 3;
+
+  function automatic logic column_in_step(input int shape, input int step, input int column);
+    case (shape)
+      THREE_FOUR: return column % 2 == 0 || (column % 4 == 1 ? step < 2 : step > 0);
+      TWO_FOUR: return column % 2 == 0 || (column % 4 == 1 ? step == 0 : step == 2);
+      THREE_ONE: return column % 2 == 0 && (column % 4 == 0 ? step < 2 : step > 0);
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  task automatic fold_shape_job(input string name, input int shape, input logic spread);
+    int width;
+    int rows[$];
+    int columns[$];
+
+    width = shape == FOUR_TERMS ? 128 : 120;
+    fold_job_begin();
+    rows = '{100};
+    for (int column = 0; column < width; column++) begin
+      columns.push_back(column);
+    end
+    add_kstep(rows, columns);
+    rows.delete();
+    columns.delete();
+    for (int step = 1; step < 15; step++) begin
+      add_kstep(rows, columns);
+    end
+    for (int step = 0; step < 3; step++) begin
+      rows = '{spread ? 100 + step : 100};
+      columns.delete();
+      for (int column = 0; column < width; column++) begin
+        if (column_in_step(shape, step, column)) begin
+          columns.push_back(column);
+        end
+      end
+      add_kstep(rows, columns);
+    end
+    run_fold_job(name);
+  endtask
+
+  // Sustained workload: the row in the middle of each band against the same columns in all 90
+  // k-steps, so that every set is one chunk of 15 k-steps. With spread set, the k-steps of each set
+  // take 15 rows of each band in turn against half as many columns, and no key has more than two
+  // terms in a group.
+  task automatic fold_workload_job(input string name, input logic spread);
+    int rows[$];
+    int columns[$];
+    int first_row;
+    int next_row;
+
+    fold_job_begin();
+    for (int column = 0; column < (spread ? 16 : 32); column++) begin
+      columns.push_back((spread ? 128 : 64) * column + 7);
+    end
+    for (int step = 0; step < 90; step++) begin
+      rows.delete();
+      for (int b = 0; b < E; b++) begin
+        first_row = b == 0 ? 0 : (b * 4096 / E);
+        next_row = b == E - 1 ? 4096 : ((b + 1) * 4096 / E);
+        rows.push_back((first_row + next_row) / 2 + (spread ? step % 15 : 0));
+      end
+      add_kstep(rows, columns);
+    end
+    run_fold_job(name);
+  endtask
+
+  task automatic test_fold_rate();
+    logic [31:0] pass_triples;
+    logic [31:0] pass_cycles;
+
+    u_source.gap_percent = 0;
+    u_sink.stall_percent = 0;
+    repack_percent = 0;
+    wait_core_ready();
+
+    fold_shape_job("four terms", FOUR_TERMS, 1'b0);
+    fold_shape_job("three and four terms", THREE_FOUR, 1'b0);
+    fold_shape_job("two and four terms", TWO_FOUR, 1'b0);
+    fold_shape_job("three terms and one", THREE_ONE, 1'b0);
+
+    // Calibration: the same reads with at most two terms a key
+    fold_shape_job("four terms, spread", FOUR_TERMS, 1'b1);
+    fold_shape_job("three and four terms, spread", THREE_FOUR, 1'b1);
+    fold_shape_job("two and four terms, spread", TWO_FOUR, 1'b1);
+    fold_shape_job("three terms and one, spread", THREE_ONE, 1'b1);
+    fold_workload_job("workload, spread", 1'b1);
+
+    fold_workload_job("workload", 1'b0);
+    reg_read(PASS_TRIPLES, pass_triples);
+    reg_read(PASS_CYCLES, pass_cycles);
+    $display("fold rate, workload: %0.2f triples a pass cycle, at least %0.2f", real'(pass_triples) / real'(pass_cycles),
+             0.9 * E);
+    if (10 * longint'(pass_triples) < 9 * E * longint'(pass_cycles)) begin
+      fail($sformatf("fold rate, workload: PASS_TRIPLES %0d in %0d PASS_CYCLES, under %0.1f triples a cycle", pass_triples,
+                     pass_cycles, 0.9 * E));
+    end
+  endtask
+
   // Test mode with scan_en low. The resets act straight from their ports, so ahb_hreadyout is high
   // from the release of fabric_rst_n on, and a transfer started in that cycle has no wait state,
   // where the functional mode holds it for two edges.
@@ -1570,6 +2067,7 @@
           run_case("limits");
           run_case("band_counts");
           test_issue_rate();
+          test_fold_rate();
         end
         "review": begin
           run_case("review");
@@ -1603,6 +2101,9 @@
         "workload": begin
           test_workload();
         end
+        "fold_rate": begin
+          test_fold_rate();
+        end
         "test_mode": begin
           test_test_mode();
         end
