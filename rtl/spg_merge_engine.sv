// Merge engine of one row band, with four run banks: region r is banks 2r and 2r+1, striped by address
// bit 0. In the product phase it appends each product to the run of its k-step in the current region.
// A pass merges the current region's runs four at a time through a two-level merge tree, folds equal
// keys and writes one run per group into the other region, which then becomes current. A drain streams
// the accumulated run, entry 0, two triples a cycle.
module spg_merge_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_start,
  input  logic [1:0]   in_valid,
  input  logic [7:0]   in_kstep,
  input  logic [111:0] in_triple,
  input  logic         pass_start,
  input  logic [2:0]   pass_groups,
  output logic         pass_busy,
  output logic [9:0]   pass_in_count,
  output logic [9:0]   acc_len,
  input  logic         drain_start,
  input  logic         drain_ready,
  output logic [1:0]   drain_valid,
  output logic [111:0] drain_triple,
  output logic         drain_last
);

  // Commands are registered here because they fan out to most of the engine; pass_busy and
  // pass_in_count still answer pass_start in the next cycle. The region, the bank requests and the run
  // writer take job_start as it comes, so that products may follow it at once.
  logic       job_begin;
  logic       pass_begin;
  logic [2:0] pass_size;
  logic       drain_begin;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_begin <= 1'b0;
      pass_begin <= 1'b0;
      drain_begin <= 1'b0;
    end else begin
      job_begin <= job_start;
      pass_begin <= pass_start;
      drain_begin <= drain_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_size <= pass_groups;
    end
  end

  // Current region and pass state
  logic region;
  logic pass_done;
  logic drain_done;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      region <= 1'b0;
    end else if (pass_done) begin
      region <= ~region;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      pass_busy <= 1'b0;
    end else if (pass_start) begin
      pass_busy <= 1'b1;
    end else if (pass_done) begin
      pass_busy <= 1'b0;
    end
  end

  // Directory
  logic [159:0] entry_end;
  logic [15:0]  entry_filled;
  logic [1:0]   append_valid;
  logic [7:0]   append_entry;
  logic [9:0]   write_pointer;

  spg_run_directory u_directory (
    .clk            (clk),
    .rst            (rst),
    .job_start      (job_begin),
    .pass_start     (pass_begin),
    .pass_busy      (pass_busy),
    .pass_done      (pass_done),
    .append_valid   (append_valid),
    .append_entry   (append_entry),
    .write_pointer  (write_pointer),
    .entry_end      (entry_end),
    .entry_filled   (entry_filled)
  );

  assign acc_len = entry_end[9:0];

  // Pass input count: the runs of entries 0..4G-1 end where entry 4G-1 ends
  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      pass_in_count <= 10'd0;
    end else if (pass_start) begin
      case (pass_groups)
        3'd1: pass_in_count <= entry_end[39:30];
        3'd2: pass_in_count <= entry_end[79:70];
        3'd3: pass_in_count <= entry_end[119:110];
        default: pass_in_count <= entry_end[159:150];
      endcase
    end
  end

  // Leaf prefetch
  logic [1:0]   read_enable;
  logic [15:0]  read_address;
  logic [111:0] read_data;
  logic [3:0]   pop;
  logic [3:0]   head_valid;
  logic [3:0]   head_end;
  logic [223:0] head_triple;

  spg_leaf_prefetch u_prefetch (
    .clk          (clk),
    .rst          (rst),
    .clear        (job_begin | drain_done),
    .pass_start   (pass_begin),
    .pass_groups  (pass_size),
    .drain_start  (drain_begin),
    .entry_end    (entry_end),
    .entry_filled (entry_filled),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_end     (head_end),
    .head_triple  (head_triple)
  );

  // Merge tree. A leaf tags each triple with its own input (0 or 1) and the root puts the leaf number
  // in front, so the fold unit sees input numbers 0..3.
  logic [1:0]   leaf_valid;
  logic [1:0]   leaf_end;
  logic [113:0] leaf_data;
  logic [1:0]   leaf_pop;
  logic [3:0]   tree_pop;
  logic         root_valid;
  logic         root_end;
  logic [57:0]  root_data;
  logic         root_pop;

  for (genvar l = 0; l < 2; l++) begin : g_leaf
    spg_merge_node #(.WIDTH(57), .SLOTS(2)) u_node (
      .clk       (clk),
      .rst       (rst),
      .clear     (job_begin),
      .a_valid   (head_valid[2*l] & pass_busy),
      .a_end     (head_end[2*l]),
      .a_data    ({1'b0, head_triple[56*(2*l) +: 56]}),
      .a_pop     (tree_pop[2*l]),
      .b_valid   (head_valid[2*l+1] & pass_busy),
      .b_end     (head_end[2*l+1]),
      .b_data    ({1'b1, head_triple[56*(2*l+1) +: 56]}),
      .b_pop     (tree_pop[2*l+1]),
      .out_valid (leaf_valid[l]),
      .out_end   (leaf_end[l]),
      .out_data  (leaf_data[57*l +: 57]),
      .out_pop   (leaf_pop[l])
    );
  end

  spg_merge_node #(.WIDTH(58), .SLOTS(1)) u_root (
    .clk       (clk),
    .rst       (rst),
    .clear     (job_begin),
    .a_valid   (leaf_valid[0]),
    .a_end     (leaf_end[0]),
    .a_data    ({1'b0, leaf_data[56:0]}),
    .a_pop     (leaf_pop[0]),
    .b_valid   (leaf_valid[1]),
    .b_end     (leaf_end[1]),
    .b_data    ({1'b1, leaf_data[113:57]}),
    .b_pop     (leaf_pop[1]),
    .out_valid (root_valid),
    .out_end   (root_end),
    .out_data  (root_data),
    .out_pop   (root_pop)
  );

  // Fold unit
  logic        fold_ready;
  logic        fold_valid;
  logic        fold_has_triple;
  logic        fold_group_end;
  logic [55:0] fold_triple;

  spg_fold_unit u_fold (
    .clk            (clk),
    .rst            (rst),
    .clear          (job_begin),
    .in_valid       (root_valid),
    .in_end         (root_end),
    .in_data        (root_data),
    .in_ready       (fold_ready),
    .out_valid      (fold_valid),
    .out_has_triple (fold_has_triple),
    .out_group_end  (fold_group_end),
    .out_triple     (fold_triple)
  );

  assign root_pop = root_valid & fold_ready;

  // Run writer
  logic [1:0]   write_enable;
  logic [15:0]  write_address;
  logic [111:0] write_data;

  spg_run_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .job_start       (job_start),
    .pass_start      (pass_begin),
    .pass_groups     (pass_size),
    .pass_busy       (pass_busy),
    .in_valid        (in_valid),
    .in_kstep        (in_kstep),
    .in_triple       (in_triple),
    .fold_valid      (fold_valid),
    .fold_has_triple (fold_has_triple),
    .fold_group_end  (fold_group_end),
    .fold_triple     (fold_triple),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .append_valid    (append_valid),
    .append_entry    (append_entry),
    .write_pointer   (write_pointer),
    .pass_done       (pass_done)
  );

  // Bank requests, registered at the macro inputs, which makes them the products' transport register.
  // Writes go to the other region during a pass and to the current region otherwise, and reads always
  // come from the current region.
  logic         write_region;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [111:0] bank_write_data;
  logic [223:0] bank_read_data;

  assign write_region = pass_busy ? ~region : region;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = (region == 1'(k >> 1)) & read_enable[k & 1] & ~job_begin;
    assign write_here = (write_region == 1'(k >> 1)) & write_enable[k & 1];

    always_ff @(posedge clk) begin
      if (rst | job_start) begin
        bank_enable[k] <= 1'b0;
        bank_write[k] <= 1'b0;
      end else begin
        bank_enable[k] <= read_here | write_here;
        bank_write[k] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here | write_here) begin
        bank_address[8*k +: 8] <= write_here ? write_address[8*(k & 1) +: 8] : read_address[8*(k & 1) +: 8];
      end
    end

    spg_run_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[8*k +: 8]),
      .write_data (bank_write_data[56*(k & 1) +: 56]),
      .read_data  (bank_read_data[56*k +: 56])
    );
  end

  // Both regions' banks of one parity share a write data register, since only one of them is written
  always_ff @(posedge clk) begin
    if (write_enable != 2'b00) begin
      bank_write_data <= write_data;
    end
  end

  assign read_data = region ? bank_read_data[223:112] : bank_read_data[111:0];

  // Drain words: slot 0 from input 0 (even addresses), slot 1 from input 1 (odd addresses)
  logic       drain_active;
  logic [8:0] drain_words;
  logic       drain_empty;
  logic       drain_final;
  logic       drain_single;
  logic       drain_present;
  logic       drain_transfer;
  logic [8:0] words_left;

  assign drain_present = drain_active & (drain_empty | (head_valid[0] & (head_valid[1] | drain_single)));
  assign drain_valid[0] = drain_present & ~drain_empty;
  assign drain_valid[1] = drain_present & ~drain_empty & ~drain_single;
  assign drain_last = drain_present & drain_final;
  assign drain_triple = head_triple[111:0];
  assign drain_transfer = drain_present & drain_ready;
  assign drain_done = drain_transfer & drain_final;
  assign words_left = drain_words - 9'd1;

  always_ff @(posedge clk) begin
    if (rst | job_begin) begin
      drain_active <= 1'b0;
    end else if (drain_begin) begin
      drain_active <= 1'b1;
    end else if (drain_done) begin
      drain_active <= 1'b0;
    end
  end

  // Word count and the current word's flags
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_words <= 9'd0;
      drain_empty <= 1'b0;
      drain_final <= 1'b0;
      drain_single <= 1'b0;
    end else if (drain_begin) begin
      drain_words <= 9'((entry_end[9:0] + 10'd1) >> 1);
      drain_empty <= (entry_end[9:0] == 10'd0);
      drain_final <= (entry_end[9:0] <= 10'd2);
      drain_single <= (entry_end[9:0] == 10'd1);
    end else if (drain_transfer) begin
      drain_words <= words_left;
      drain_final <= (words_left == 9'd1);
      drain_single <= (words_left == 9'd1) & entry_end[0];
    end
  end

  // Queue pops: the tree in a pass, the drain words otherwise. The tree sees its inputs only while a
  // pass runs and a drain never overlaps a pass, so the two are merged without a select.
  logic [3:0] drain_pop;

  assign drain_pop = {2'b00, drain_transfer & drain_valid[1], drain_transfer & drain_valid[0]};
  assign pop = tree_pop | drain_pop;

  assert property (@(posedge clk) disable iff (rst) ~((tree_pop != 4'd0) & (drain_pop != 4'd0)));

  // The sequencer starts a pass only after the products have landed
  assert property (@(posedge clk) disable iff (rst) ~(pass_busy & (in_valid != 2'b00)));

endmodule
