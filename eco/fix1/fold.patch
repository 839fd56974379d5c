--- a/rtl/spg_fold_unit.sv
+++ b/rtl/spg_fold_unit.sv
@@ -1,8 +1,8 @@
 // Fold unit: sums the values of equal keys leaving the merge tree in a row (at most four, in ascending
 // input order) as ((v0 + v1) + (v2 + v3)), missing terms left out, on one adder of latency L = 4. A
 // collector gathers a key's terms until the next key or an end-of-group mark closes the record into a
-// line of 2L+1 stages, so every record leaves in key order. Adds use fixed slots after the close (two
-// terms slot 0, three terms 0 and L, four terms 0, 1 and L+1); a taken slot stalls the tree a cycle.
+// line of 2L+2 stages, so every record leaves in key order. Each add has a window of one or two cycles
+// and the adder goes to the add with the least slack, so the unit takes a triple every cycle.
 module spg_fold_unit (
   input  logic        clk,
   input  logic        rst,
@@ -18,7 +18,7 @@
 );
 
   localparam int LATENCY = 4;
-  localparam int LINE = 2 * LATENCY + 1;
+  localparam int LINE = 2 * LATENCY + 2;
 
   // Collector
   logic        collect_valid;
@@ -26,9 +26,6 @@
   logic [3:0]  present;
   logic [31:0] value [4];
 
-  // Adder slots reserved for the current and the next L cycles
-  logic [LATENCY:0] reserved;
-
   // Term count of the collected key, minus one
   logic [1:0] terms;
   logic       multiple;
@@ -38,7 +35,7 @@
   assign multiple = collect_valid & (terms != 2'd0);
   assign four = collect_valid & (terms == 2'd3);
 
-  // Token handling
+  // Token handling. The schedule below always finds the adder a slot in time, so the tree never waits.
   logic [1:0]  token_input;
   logic [23:0] token_key;
   logic        accept;
@@ -48,18 +45,22 @@
 
   assign token_input = in_data[57:56];
   assign token_key = in_data[55:32];
-  assign in_ready = ~((reserved[0] & multiple) | (reserved[1] & four));
-  assign accept = in_valid & in_ready;
+  assign in_ready = 1'b1;
+  assign accept = in_valid;
   assign same_key = collect_valid & ~in_end & (token_key == collect_key);
   assign close = accept & collect_valid & ~same_key;
   assign empty_end = accept & in_end & ~collect_valid;
 
   // Collector state after this cycle
+  logic       collect_valid_next;
   logic [3:0] present_next;
+  logic [1:0] terms_next;
 
   always_comb begin
     present_next = present;
+    collect_valid_next = collect_valid;
     if (accept) begin
+      collect_valid_next = ~in_end;
       if (in_end) begin
         present_next = 4'd0;
       end else if (same_key) begin
@@ -70,15 +71,16 @@
     end
   end
 
+  assign terms_next = 2'({1'b0, present_next[0]} + {1'b0, present_next[1]} + {1'b0, present_next[2]}
+                         + {1'b0, present_next[3]} - 2'd1);
+
   always_ff @(posedge clk) begin
     if (rst | clear) begin
       collect_valid <= 1'b0;
       present <= 4'd0;
     end else begin
       present <= present_next;
-      if (accept) begin
-        collect_valid <= ~in_end;
-      end
+      collect_valid <= collect_valid_next;
     end
   end
 
@@ -89,18 +91,25 @@
     end
   end
 
-  // Line value of a closing record
-  logic        left_pair;
-  logic        left_any;
+  // First pair of the collected key: v0 + v1, else v2 + v3, else the two terms there are
+  logic       left_pair;
+  logic       right_pair;
+  logic       left_any;
+  logic [1:0] pair_a_input;
+  logic [1:0] pair_b_input;
   logic [31:0] left_value;
   logic [31:0] right_value;
   logic [31:0] line_value;
 
   assign left_pair = present[0] & present[1];
+  assign right_pair = present[2] & present[3];
   assign left_any = present[0] | present[1];
   assign left_value = present[0] ? value[0] : value[1];
   assign right_value = present[2] ? value[2] : value[3];
+  assign pair_a_input = left_pair ? 2'd0 : (right_pair ? 2'd2 : (present[0] ? 2'd0 : 2'd1));
+  assign pair_b_input = left_pair ? 2'd1 : (right_pair ? 2'd3 : (present[2] ? 2'd2 : 2'd3));
 
+  // A record's data field carries its single term (v2 of four terms), then its sums
   always_comb begin
     case (terms)
       2'd3: line_value = value[2];
@@ -109,6 +118,21 @@
     endcase
   end
 
+  // Operands that wait. A first pair that its close could not start takes its terms from the collector
+  // a cycle later, where the next key's first term may have replaced one of them: overwritten keeps that
+  // one. line_extra keeps v3 of a four-term record until its second pair.
+  logic [31:0] overwritten;
+  logic [31:0] line_extra;
+
+  always_ff @(posedge clk) begin
+    if (close) begin
+      overwritten <= value[token_input];
+    end
+    if (close & four) begin
+      line_extra <= value[3];
+    end
+  end
+
   // Line. Even stages hold their record and data inverted: our flops have only an inverted output, so
   // a plain copy from stage to stage would need an inverter on every bit.
   localparam int RECORD = 28;
@@ -121,8 +145,9 @@
   logic              has_triple_at [1:LINE];
   logic              group_end_at [1:LINE];
   logic [1:0]        terms_at [1:LINE];
-  logic [31:0]       line_extra;
   logic [31:0]       adder_sum;
+  logic [31:0]       sum_delay;
+  logic [LINE:2]     capture;
 
   for (genvar k = 1; k <= LINE; k++) begin : g_stage
     if (k % 2 == 0) begin : g_inverted
@@ -151,15 +176,13 @@
     end
   end
 
-  // A record's data field carries its single term, then its first sum; line_extra holds v3 for the
-  // second pair add of a four-term record. Sums join the line as they leave the adder.
+  // A sum joins its record's data as it leaves the adder
   always_ff @(posedge clk) begin
     line_record[1] <= {close, in_end, terms, collect_key};
     line_data[1] <= line_value;
-    line_extra <= value[3];
     for (int k = 2; k <= LINE; k++) begin
       line_record[k] <= ~line_record[k-1];
-      if (((k == LATENCY + 1) && terms_at[k-1][0]) || ((k == LINE) && (terms_at[k-1] == 2'd2))) begin
+      if (capture[k]) begin
         line_data[k] <= (k % 2 == 0) ? ~adder_sum : adder_sum;
       end else begin
         line_data[k] <= ~line_data[k-1];
@@ -167,83 +190,270 @@
     end
   end
 
-  // Adder slots: the second pair of a four-term record in the cycle after its close, the last add of
-  // a three- or four-term record as its first sum leaves the adder, and otherwise the first pair of
-  // the record that closes, taken from the collector as it will stand in that cycle.
-  logic second_pair;
-  logic three_level;
-  logic four_level;
-  logic first_pair;
-  logic next_left_pair;
-  logic next_right_pair;
-
-  assign second_pair = close & (terms == 2'd3);
-  assign three_level = line_valid[LATENCY-1] & has_triple_at[LATENCY-1] & (terms_at[LATENCY-1] == 2'd2);
-  assign four_level = line_valid[LATENCY] & has_triple_at[LATENCY] & (terms_at[LATENCY] == 2'd3);
-  assign first_pair = ~second_pair & ~three_level & ~four_level;
-  assign next_left_pair = present_next[0] & present_next[1];
-  assign next_right_pair = present_next[2] & present_next[3];
+  // Adds in flight. An add is tagged with what its sum is for and the age of its record (cycles since
+  // the close) when it entered the adder: a sum to keep joins the data of stage age + 5, a last pair
+  // sum starts the final add, and a final add entered at age 6 leaves with its record.
+  localparam logic [1:0] KEEP = 2'd1;
+  localparam logic [1:0] LAST_PAIR = 2'd2;
+  localparam logic [1:0] LEAVE = 2'd3;
+
+  logic [1:0] tag_kind [0:LATENCY];
+  logic [2:0] tag_age [0:LATENCY];
+  logic       tag_four [0:LATENCY];
+  logic       tag_valid [0:LATENCY];
 
-  // Operand selects, one-hot and registered a cycle ahead, since each fans out to 32 operand bits in
-  // front of the adder's first stage. Operand a takes v0, v1 or v2 for a first pair, b takes v1, v2
-  // or v3.
-  logic [5:0] a_select;
-  logic [5:0] b_select;
+  for (genvar k = 2; k <= LINE; k++) begin : g_capture
+    assign capture[k] = tag_valid[LATENCY] & (tag_kind[LATENCY] == KEEP) & (32'(tag_age[LATENCY]) + 5 == k);
+  end
 
   always_ff @(posedge clk) begin
-    if (rst | clear) begin
-      a_select <= 6'd0;
-      b_select <= 6'd0;
+    if (tag_valid[LATENCY] & (tag_kind[LATENCY] == LAST_PAIR)) begin
+      sum_delay <= adder_sum;
+    end
+  end
+
+  // Adds that may take the next cycle, from the state that this cycle leaves. Each has a last cycle:
+  // a first pair the cycle after its close (from the collector and overwritten), a second pair two cycles after
+  // (v2 from the line, v3 from line_extra), a final add one cycle after its last pair sum leaves the
+  // adder (from sum_delay) and at most six cycles after its close. The search in
+  // model/fold_schedule.py shows that at most one add is ever at its last cycle.
+  logic       issue_first;
+  logic       issue_second;
+  logic       issue_final;
+  logic       second_wait;
+
+  logic       held_next;
+  logic       second_next;
+  logic       second_late_next;
+  logic       final_ready_next;
+  logic       final_wait_next;
+  logic       final_four_next;
+  logic [2:0] final_age_next;
+  logic       final_last_next;
+  logic       first_next;
+
+  assign held_next = close & multiple & ~issue_first;
+  assign second_next = close & four;
+  assign second_late_next = second_wait & ~issue_second;
+  assign final_ready_next = tag_valid[LATENCY-1] & (tag_kind[LATENCY-1] == LAST_PAIR);
+  assign final_wait_next = tag_valid[LATENCY] & (tag_kind[LATENCY] == LAST_PAIR) & ~issue_final;
+
+  // Age of the final add's record in the next cycle
+  always_comb begin
+    if (final_wait_next) begin
+      final_four_next = tag_four[LATENCY];
+      final_age_next = tag_age[LATENCY] + 3'd5;
     end else begin
-      a_select[0] <= second_pair;
-      a_select[1] <= ~second_pair & three_level;
-      a_select[2] <= ~second_pair & ~three_level & four_level;
-      a_select[3] <= first_pair & (next_left_pair | (~next_right_pair & present_next[0]));
-      a_select[4] <= first_pair & ~next_left_pair & ~next_right_pair & ~present_next[0];
-      a_select[5] <= first_pair & ~next_left_pair & next_right_pair;
-      b_select[0] <= second_pair;
-      b_select[1] <= ~second_pair & three_level;
-      b_select[2] <= ~second_pair & ~three_level & four_level;
-      b_select[3] <= first_pair & next_left_pair;
-      b_select[4] <= first_pair & ~next_left_pair & ~next_right_pair & present_next[2];
-      b_select[5] <= first_pair & ~next_left_pair & (next_right_pair | ~present_next[2]);
+      final_four_next = tag_four[LATENCY-1];
+      final_age_next = tag_age[LATENCY-1] + 3'd4;
+    end
+  end
+
+  assign final_last_next = final_wait_next | (final_ready_next & (final_age_next == 3'd6));
+  assign first_next = collect_valid_next & (terms_next != 2'd0);
+
+  assert property (@(posedge clk) disable iff (rst) ~(final_wait_next & final_ready_next));
+  assert property (@(posedge clk) disable iff (rst) ~(final_last_next & held_next));
+  assert property (@(posedge clk) disable iff (rst) ~((final_last_next | held_next) & second_late_next));
+
+  // Least slack first; at equal slack a final add, then a first pair, then a second pair
+  logic pick_final;
+  logic pick_held;
+  logic pick_second_late;
+  logic pick_first;
+  logic pick_second;
+
+  always_comb begin
+    pick_final = 1'b0;
+    pick_held = 1'b0;
+    pick_second_late = 1'b0;
+    pick_first = 1'b0;
+    pick_second = 1'b0;
+    if (final_last_next) begin
+      pick_final = 1'b1;
+    end else if (held_next) begin
+      pick_held = 1'b1;
+    end else if (second_late_next) begin
+      pick_second_late = 1'b1;
+    end else if (final_ready_next) begin
+      pick_final = 1'b1;
+    end else if (first_next) begin
+      pick_first = 1'b1;
+    end else if (second_next) begin
+      pick_second = 1'b1;
+    end
+  end
+
+  // Tag of the picked add, and its record's terms: a first pair of two or four terms is kept, that of
+  // three terms starts the final add
+  logic [1:0] next_kind;
+  logic [2:0] next_age;
+  logic       next_four;
+  logic [1:0] held_terms;
+
+  assign held_terms = terms;
+
+  always_comb begin
+    next_kind = 2'd0;
+    next_age = 3'd0;
+    next_four = 1'b0;
+    if (pick_final) begin
+      next_kind = (final_age_next == 3'd6) ? LEAVE : KEEP;
+      next_age = final_age_next;
+      next_four = final_four_next;
+    end else if (pick_held) begin
+      next_kind = (held_terms == 2'd2) ? LAST_PAIR : KEEP;
+      next_age = 3'd1;
+      next_four = (held_terms == 2'd3);
+    end else if (pick_second_late) begin
+      next_kind = LAST_PAIR;
+      next_age = 3'd2;
+      next_four = 1'b1;
+    end else if (pick_first) begin
+      next_kind = (terms_next == 2'd2) ? LAST_PAIR : KEEP;
+      next_age = 3'd0;
+      next_four = (terms_next == 2'd3);
+    end else if (pick_second) begin
+      next_kind = LAST_PAIR;
+      next_age = 3'd1;
+      next_four = 1'b1;
+    end
+  end
+
+  // Operand selects, one-hot and registered a cycle ahead, since each fans out to 32 operand bits in
+  // front of the adder's first stage. A final add takes its pair sum from the adder or a cycle later
+  // from sum_delay, and the other operand from its record's data: v0 + (v2 + v3) keeps the single term
+  // in b, the four-term sum keeps the left pair in a.
+  logic [9:0] a_select;
+  logic [9:0] b_select;
+  logic [9:0] a_select_next;
+  logic [9:0] b_select_next;
+  logic       next_left_pair;
+  logic       next_right_pair;
+  logic       final_from_delay;
+  logic       final_stage_4;
+  logic       final_stage_5;
+  logic       final_stage_6;
+
+  logic       held_a_overwritten;
+  logic       held_b_overwritten;
+
+  assign held_a_overwritten = ~in_end & (token_input == pair_a_input);
+  assign held_b_overwritten = ~in_end & (token_input == pair_b_input);
+  assign next_left_pair = present_next[0] & present_next[1];
+  assign next_right_pair = present_next[2] & present_next[3];
+  assign final_from_delay = final_wait_next;
+  assign final_stage_4 = (final_age_next == 3'd4);
+  assign final_stage_5 = (final_age_next == 3'd5);
+  assign final_stage_6 = (final_age_next == 3'd6);
+
+  always_comb begin
+    a_select_next = '0;
+    b_select_next = '0;
+    if (pick_first) begin
+      a_select_next[0] = next_left_pair | (~next_right_pair & present_next[0]);
+      a_select_next[1] = ~next_left_pair & ~next_right_pair & ~present_next[0];
+      a_select_next[2] = ~next_left_pair & next_right_pair;
+      b_select_next[0] = next_left_pair;
+      b_select_next[1] = ~next_left_pair & ~next_right_pair & present_next[2];
+      b_select_next[2] = ~next_left_pair & (next_right_pair | ~present_next[2]);
+    end
+    if (pick_held) begin
+      a_select_next[0] = ~held_a_overwritten & (pair_a_input == 2'd0);
+      a_select_next[1] = ~held_a_overwritten & (pair_a_input == 2'd1);
+      a_select_next[2] = ~held_a_overwritten & (pair_a_input == 2'd2);
+      a_select_next[3] = held_a_overwritten;
+      b_select_next[0] = ~held_b_overwritten & (pair_b_input == 2'd1);
+      b_select_next[1] = ~held_b_overwritten & (pair_b_input == 2'd2);
+      b_select_next[2] = ~held_b_overwritten & (pair_b_input == 2'd3);
+      b_select_next[3] = held_b_overwritten;
+    end
+    if (pick_second) begin
+      a_select_next[4] = 1'b1;
+      b_select_next[4] = 1'b1;
+    end
+    if (pick_second_late) begin
+      a_select_next[5] = 1'b1;
+      b_select_next[4] = 1'b1;
+    end
+    if (pick_final & ~final_four_next) begin
+      a_select_next[6] = ~final_from_delay;
+      a_select_next[7] = final_from_delay;
+      b_select_next[5] = final_stage_4;
+      b_select_next[6] = final_stage_5;
+      b_select_next[7] = final_stage_6;
+    end
+    if (pick_final & final_four_next) begin
+      a_select_next[8] = final_stage_5;
+      a_select_next[9] = final_stage_6;
+      b_select_next[8] = ~final_from_delay;
+      b_select_next[9] = final_from_delay;
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst | clear) begin
-      reserved <= '0;
-    end else begin
-      for (int k = 0; k < LATENCY; k++) begin
-        reserved[k] <= reserved[k+1];
-      end
-      reserved[LATENCY] <= close & (terms == 2'd3);
-      if (close & (terms == 2'd3)) begin
-        reserved[0] <= 1'b1;
+      a_select <= '0;
+      b_select <= '0;
+      issue_first <= 1'b0;
+      issue_second <= 1'b0;
+      issue_final <= 1'b0;
+      second_wait <= 1'b0;
+      for (int k = 0; k <= LATENCY; k++) begin
+        tag_valid[k] <= 1'b0;
       end
-      if (close & (terms == 2'd2)) begin
-        reserved[LATENCY-1] <= 1'b1;
+    end else begin
+      a_select <= a_select_next;
+      b_select <= b_select_next;
+      issue_first <= pick_first;
+      issue_second <= pick_second | pick_second_late;
+      issue_final <= pick_final;
+      second_wait <= second_next;
+      // A first pair enters the adder only if its record closes in that cycle
+      tag_valid[0] <= pick_final | pick_held | pick_second | pick_second_late | pick_first;
+      tag_valid[1] <= tag_valid[0] & (~issue_first | close);
+      for (int k = 2; k <= LATENCY; k++) begin
+        tag_valid[k] <= tag_valid[k-1];
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    tag_kind[0] <= next_kind;
+    tag_age[0] <= next_age;
+    tag_four[0] <= next_four;
+    for (int k = 1; k <= LATENCY; k++) begin
+      tag_kind[k] <= tag_kind[k-1];
+      tag_age[k] <= tag_age[k-1];
+      tag_four[k] <= tag_four[k-1];
+    end
+  end
+
   // Adder
   logic [31:0] adder_a;
   logic [31:0] adder_b;
 
-  assign adder_a = ({32{a_select[0]}} & data_at[1])
-                 | ({32{a_select[1]}} & adder_sum)
-                 | ({32{a_select[2]}} & data_at[LATENCY+1])
-                 | ({32{a_select[3]}} & value[0])
-                 | ({32{a_select[4]}} & value[1])
-                 | ({32{a_select[5]}} & value[2]);
-
-  assign adder_b = ({32{b_select[0]}} & line_extra)
-                 | ({32{b_select[1]}} & data_at[LATENCY])
-                 | ({32{b_select[2]}} & adder_sum)
-                 | ({32{b_select[3]}} & value[1])
-                 | ({32{b_select[4]}} & value[2])
-                 | ({32{b_select[5]}} & value[3]);
+  assign adder_a = ({32{a_select[0]}} & value[0])
+                 | ({32{a_select[1]}} & value[1])
+                 | ({32{a_select[2]}} & value[2])
+                 | ({32{a_select[3]}} & overwritten)
+                 | ({32{a_select[4]}} & data_at[1])
+                 | ({32{a_select[5]}} & data_at[2])
+                 | ({32{a_select[6]}} & adder_sum)
+                 | ({32{a_select[7]}} & sum_delay)
+                 | ({32{a_select[8]}} & data_at[5])
+                 | ({32{a_select[9]}} & data_at[6]);
+
+  assign adder_b = ({32{b_select[0]}} & value[1])
+                 | ({32{b_select[1]}} & value[2])
+                 | ({32{b_select[2]}} & value[3])
+                 | ({32{b_select[3]}} & overwritten)
+                 | ({32{b_select[4]}} & line_extra)
+                 | ({32{b_select[5]}} & data_at[4])
+                 | ({32{b_select[6]}} & data_at[5])
+                 | ({32{b_select[7]}} & data_at[6])
+                 | ({32{b_select[8]}} & adder_sum)
+                 | ({32{b_select[9]}} & sum_delay);
 
   spg_fp32_adder u_adder (
     .clk (clk),
@@ -253,9 +463,12 @@
   );
 
   // Output
+  logic leave;
+
+  assign leave = tag_valid[LATENCY] & (tag_kind[LATENCY] == LEAVE);
   assign out_valid = line_valid[LINE];
   assign out_has_triple = has_triple_at[LINE];
   assign out_group_end = group_end_at[LINE];
-  assign out_triple = {record_at[LINE][23:0], (terms_at[LINE] == 2'd3) ? adder_sum : data_at[LINE]};
+  assign out_triple = {record_at[LINE][23:0], leave ? adder_sum : data_at[LINE]};
 
 endmodule
