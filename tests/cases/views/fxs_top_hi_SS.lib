library (fxs_top_hi_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,10,40");
  }
  type (in_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type (out_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("fxs_top") {
    is_macro_cell : true;
    pin("clk_hi") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
          values("420.0,422.0,426.0");
        }
      }
    }
    pin("rst_n") {
      direction : input;
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
    pin("in_data[1]") {
      direction : input;
      timing() {
        related_pin : "clk_hi";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
      }
    }
    pin("in_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk_hi";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
      }
    }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
    pin("out_data[1]") {
      direction : output;
      timing() {
        related_pin : "clk_hi";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("470.0");
        }
      }
    }
    pin("out_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_hi";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("470.0");
        }
      }
    }
    }
  }
}
