library (xpic_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.05,0.2");
    index_2("0,0.05,0.2");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.05,0.2");
    index_2("0.002,0.05");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,0.05,0.2");
  }
  cell ("xpic") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("6.5");
        }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("1.8,1.9,2.2");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("2.6,2.7,3.0");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "ring_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("4.0");
        }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("1.1,1.2,1.5");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("1.2,1.3,1.6");
        }
      }
    }
    pin("smp_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-0.1,-0.05,0.1", "-0.15,-0.1,0.05", "-0.3,-0.25,-0.1");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("1.7,1.65,1.5", "1.75,1.7,1.55", "1.9,1.85,1.7");
        }
      }
    }
    pin("cfx_ready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.2,0.25,0.4", "0.15,0.2,0.35", "0.0,0.05,0.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("1.6,1.55,1.4", "1.65,1.6,1.45", "1.8,1.75,1.6");
        }
      }
    }
    pin("ring_in") {
      direction : input;
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("2.4,2.45,2.6", "2.35,2.4,2.55", "2.2,2.25,2.4");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.5,0.45,0.3", "0.55,0.5,0.35", "0.7,0.65,0.5");
        }
      }
    }
    bus("scan_in") {
      direction : input;
      pin("scan_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("-0.9,-0.85,-0.7", "-0.95,-0.9,-0.75", "-1.1,-1.05,-0.9");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint) {
            values("2.0,1.95,1.8", "2.05,2.0,1.85", "2.2,2.15,2.0");
          }
        }
      }
      pin("scan_in[7]") {
        direction : input;
        timing() {
          related_pin : "ring_clk";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("-0.4,-0.35,-0.2", "-0.45,-0.4,-0.25", "-0.6,-0.55,-0.4");
          }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : hold_rising;
          rise_constraint(constraint) {
            values("0.6,0.55,0.4", "0.65,0.6,0.45", "0.8,0.75,0.6");
          }
        }
      }
    }
    pin("dec_valid") {
      direction : output;
      capacitance : 0.002;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("3.9,4.1", "3.95,4.15", "4.1,4.3");
        }
      }
    }
    pin("cfx_valid") {
      direction : output;
      capacitance : 0.002;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("3.2,3.4", "3.25,3.45", "3.4,3.6");
        }
      }
    }
    pin("ring_out") {
      direction : output;
      capacitance : 0.002;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("2.1,2.3", "2.15,2.35", "2.3,2.5");
        }
      }
    }
    bus("scan_out") {
      direction : output;
      pin("scan_out[0]") {
        direction : output;
        capacitance : 0.002;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("3.7,3.9", "3.75,3.95", "3.9,4.1");
          }
        }
      }
      pin("scan_out[7]") {
        direction : output;
        capacitance : 0.002;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("3.0,3.2", "3.05,3.25", "3.2,3.4");
          }
        }
      }
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-1.4,-1.35,-1.2", "-1.45,-1.4,-1.25", "-1.6,-1.55,-1.4");
        }
      }
    }
    pin("ring_rst_n") {
      direction : input;
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-0.6,-0.55,-0.4", "-0.65,-0.6,-0.45", "-0.8,-0.75,-0.6");
        }
      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("test_mode") {
      direction : input;
    }
  }
}
