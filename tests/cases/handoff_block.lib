/* ==========================================================================
   handoff_block.lib  Timing model of the small check block
   ========================================================================== */

library (handoff_block_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("handoff_block") {
    area : 100.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin("valid_in") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.0");
        }
        fall_constraint(scalar) {
          values("40.0");
        }
      }
    }
    pin("ready_out") {
      direction : output;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("120.0");
        }
        cell_fall(scalar) {
          values("110.0");
        }
      }
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[1]") {
        direction : input;
        capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.0");
        }
        fall_constraint(scalar) {
          values("40.0");
        }
      }
      }
      pin("data_in[0]") {
        direction : input;
        capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.0");
        }
        fall_constraint(scalar) {
          values("40.0");
        }
      }
      }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
      pin("data_out[1]") {
        direction : output;
        capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("120.0");
        }
        cell_fall(scalar) {
          values("110.0");
        }
      }
      }
      pin("data_out[0]") {
        direction : output;
        capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("120.0");
        }
        cell_fall(scalar) {
          values("110.0");
        }
      }
      }
    }
  }
}
