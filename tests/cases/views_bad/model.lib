library (views_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 100");
    index_2 ("1, 10");
  }
  cell (views_bad) {
    pin (core_rst_n) {
      direction : input;
    }
    pin (fabric_rst_n) {
      direction : input;
    }
    pin (fabric_clk) {
      direction : input;
      clock : true;
    }
    pin (op_tready) {
      direction : output;
      timing () {
        related_pin : "core_rst_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay) {
          values ("150, 160", "170, 180");
        }
        cell_fall (delay) {
          values ("150, 160", "170, 180");
        }
      }
    }
    pin (res_tvalid) {
      direction : output;
      timing () {
        related_pin : "core_rst_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay) {
          values ("230, 240", "250, 260");
        }
      }
    }
    pin (irq) {
      direction : output;
      timing () {
        related_pin : "fabric_clk";
        timing_type : rising_edge;
        cell_rise (delay) {
          values ("380, 390", "400, 410");
        }
        cell_fall (delay) {
          values ("380, 390", "400, 410");
        }
      }
    }
  }
}
