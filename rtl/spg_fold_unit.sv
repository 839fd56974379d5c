// Fold unit: sums the values of equal keys leaving the merge tree in a row (at most four, in ascending
// input order) as ((v0 + v1) + (v2 + v3)), missing terms left out, on one adder of latency L = 4. A
// collector gathers a key's terms until the next key or an end-of-group mark closes the record into a
// line of 2L+1 stages, so every record leaves in key order. Adds use fixed slots after the close (two
// terms slot 0, three terms 0 and L, four terms 0, 1 and L+1); a taken slot stalls the tree a cycle.
module spg_fold_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_end,
  input  logic [57:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic        out_has_triple,
  output logic        out_group_end,
  output logic [55:0] out_triple
);

  localparam int LATENCY = 4;
  localparam int LINE = 2 * LATENCY + 1;

  // Collector
  logic        collect_valid;
  logic [23:0] collect_key;
  logic [3:0]  present;
  logic [31:0] value [4];

  // Adder slots reserved for the current and the next L cycles
  logic [LATENCY:0] reserved;

  // Term count of the collected key, minus one
  logic [1:0] terms;
  logic       multiple;
  logic       four;

  assign terms = 2'({1'b0, present[0]} + {1'b0, present[1]} + {1'b0, present[2]} + {1'b0, present[3]} - 2'd1);
  assign multiple = collect_valid & (terms != 2'd0);
  assign four = collect_valid & (terms == 2'd3);

  // Token handling
  logic [1:0]  token_input;
  logic [23:0] token_key;
  logic        accept;
  logic        same_key;
  logic        close;
  logic        empty_end;

  assign token_input = in_data[57:56];
  assign token_key = in_data[55:32];
  assign in_ready = ~((reserved[0] & multiple) | (reserved[1] & four));
  assign accept = in_valid & in_ready;
  assign same_key = collect_valid & ~in_end & (token_key == collect_key);
  assign close = accept & collect_valid & ~same_key;
  assign empty_end = accept & in_end & ~collect_valid;

  // Collector state after this cycle
  logic [3:0] present_next;

  always_comb begin
    present_next = present;
    if (accept) begin
      if (in_end) begin
        present_next = 4'd0;
      end else if (same_key) begin
        present_next[token_input] = 1'b1;
      end else begin
        present_next = 4'd1 << token_input;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      collect_valid <= 1'b0;
      present <= 4'd0;
    end else begin
      present <= present_next;
      if (accept) begin
        collect_valid <= ~in_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~in_end) begin
      collect_key <= token_key;
      value[token_input] <= in_data[31:0];
    end
  end

  // Line value of a closing record
  logic        left_pair;
  logic        left_any;
  logic [31:0] left_value;
  logic [31:0] right_value;
  logic [31:0] line_value;

  assign left_pair = present[0] & present[1];
  assign left_any = present[0] | present[1];
  assign left_value = present[0] ? value[0] : value[1];
  assign right_value = present[2] ? value[2] : value[3];

  always_comb begin
    case (terms)
      2'd3: line_value = value[2];
      2'd2: line_value = left_pair ? right_value : left_value;
      default: line_value = left_any ? left_value : right_value;
    endcase
  end

  // Line. Even stages hold their record and data inverted: our flops have only an inverted output, so
  // a plain copy from stage to stage would need an inverter on every bit.
  localparam int RECORD = 28;

  logic              line_valid [1:LINE];
  logic [RECORD-1:0] line_record [1:LINE];
  logic [31:0]       line_data [1:LINE];
  logic [RECORD-1:0] record_at [1:LINE];
  logic [31:0]       data_at [1:LINE];
  logic              has_triple_at [1:LINE];
  logic              group_end_at [1:LINE];
  logic [1:0]        terms_at [1:LINE];
  logic [31:0]       line_extra;
  logic [31:0]       adder_sum;

  for (genvar k = 1; k <= LINE; k++) begin : g_stage
    if (k % 2 == 0) begin : g_inverted
      assign record_at[k] = ~line_record[k];
      assign data_at[k] = ~line_data[k];
    end else begin : g_plain
      assign record_at[k] = line_record[k];
      assign data_at[k] = line_data[k];
    end

    assign has_triple_at[k] = record_at[k][27];
    assign group_end_at[k] = record_at[k][26];
    assign terms_at[k] = record_at[k][25:24];
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      for (int k = 1; k <= LINE; k++) begin
        line_valid[k] <= 1'b0;
      end
    end else begin
      line_valid[1] <= close | empty_end;
      for (int k = 2; k <= LINE; k++) begin
        line_valid[k] <= line_valid[k-1];
      end
    end
  end

  // A record's data field carries its single term, then its first sum; line_extra holds v3 for the
  // second pair add of a four-term record. Sums join the line as they leave the adder.
  always_ff @(posedge clk) begin
    line_record[1] <= {close, in_end, terms, collect_key};
    line_data[1] <= line_value;
    line_extra <= value[3];
    for (int k = 2; k <= LINE; k++) begin
      line_record[k] <= ~line_record[k-1];
      if (((k == LATENCY + 1) && terms_at[k-1][0]) || ((k == LINE) && (terms_at[k-1] == 2'd2))) begin
        line_data[k] <= (k % 2 == 0) ? ~adder_sum : adder_sum;
      end else begin
        line_data[k] <= ~line_data[k-1];
      end
    end
  end

  // Adder slots: the second pair of a four-term record in the cycle after its close, the last add of
  // a three- or four-term record as its first sum leaves the adder, and otherwise the first pair of
  // the record that closes, taken from the collector as it will stand in that cycle.
  logic second_pair;
  logic three_level;
  logic four_level;
  logic first_pair;
  logic next_left_pair;
  logic next_right_pair;

  assign second_pair = close & (terms == 2'd3);
  assign three_level = line_valid[LATENCY-1] & has_triple_at[LATENCY-1] & (terms_at[LATENCY-1] == 2'd2);
  assign four_level = line_valid[LATENCY] & has_triple_at[LATENCY] & (terms_at[LATENCY] == 2'd3);
  assign first_pair = ~second_pair & ~three_level & ~four_level;
  assign next_left_pair = present_next[0] & present_next[1];
  assign next_right_pair = present_next[2] & present_next[3];

  // Operand selects, one-hot and registered a cycle ahead, since each fans out to 32 operand bits in
  // front of the adder's first stage. Operand a takes v0, v1 or v2 for a first pair, b takes v1, v2
  // or v3.
  logic [5:0] a_select;
  logic [5:0] b_select;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      a_select <= 6'd0;
      b_select <= 6'd0;
    end else begin
      a_select[0] <= second_pair;
      a_select[1] <= ~second_pair & three_level;
      a_select[2] <= ~second_pair & ~three_level & four_level;
      a_select[3] <= first_pair & (next_left_pair | (~next_right_pair & present_next[0]));
      a_select[4] <= first_pair & ~next_left_pair & ~next_right_pair & ~present_next[0];
      a_select[5] <= first_pair & ~next_left_pair & next_right_pair;
      b_select[0] <= second_pair;
      b_select[1] <= ~second_pair & three_level;
      b_select[2] <= ~second_pair & ~three_level & four_level;
      b_select[3] <= first_pair & next_left_pair;
      b_select[4] <= first_pair & ~next_left_pair & ~next_right_pair & present_next[2];
      b_select[5] <= first_pair & ~next_left_pair & (next_right_pair | ~present_next[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      reserved <= '0;
    end else begin
      for (int k = 0; k < LATENCY; k++) begin
        reserved[k] <= reserved[k+1];
      end
      reserved[LATENCY] <= close & (terms == 2'd3);
      if (close & (terms == 2'd3)) begin
        reserved[0] <= 1'b1;
      end
      if (close & (terms == 2'd2)) begin
        reserved[LATENCY-1] <= 1'b1;
      end
    end
  end

  // Adder
  logic [31:0] adder_a;
  logic [31:0] adder_b;

  assign adder_a = ({32{a_select[0]}} & data_at[1])
                 | ({32{a_select[1]}} & adder_sum)
                 | ({32{a_select[2]}} & data_at[LATENCY+1])
                 | ({32{a_select[3]}} & value[0])
                 | ({32{a_select[4]}} & value[1])
                 | ({32{a_select[5]}} & value[2]);

  assign adder_b = ({32{b_select[0]}} & line_extra)
                 | ({32{b_select[1]}} & data_at[LATENCY])
                 | ({32{b_select[2]}} & adder_sum)
                 | ({32{b_select[3]}} & value[1])
                 | ({32{b_select[4]}} & value[2])
                 | ({32{b_select[5]}} & value[3]);

  spg_fp32_adder u_adder (
    .clk (clk),
    .a   (adder_a),
    .b   (adder_b),
    .sum (adder_sum)
  );

  // Output
  assign out_valid = line_valid[LINE];
  assign out_has_triple = has_triple_at[LINE];
  assign out_group_end = group_end_at[LINE];
  assign out_triple = {record_at[LINE][23:0], (terms_at[LINE] == 2'd3) ? adder_sum : data_at[LINE]};

endmodule
