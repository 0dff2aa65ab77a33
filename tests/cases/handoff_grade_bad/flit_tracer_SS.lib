/* ------------------------------------------------------------------------------
   flit_tracer_SS.lib    Slow view of the bad case at grade 1250
   ------------------------------------------------------------------------------ */
library (flit_tracer_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("flit_tracer") {
    pin("clk_adp") {
      direction : input;
      clock : true;
      capacitance : 2.6;
    }
    bus("rx_in_data") {
      bus_type : rx_in_data;
      direction : input;
    pin("rx_in_data[0]") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "clk_adp";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20");
        }
        fall_constraint(scalar) {
          values("20");
        }
      }
      timing() {
        related_pin : "clk_adp";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("35");
        }
        fall_constraint(scalar) {
          values("20");
        }
      }
    }
    pin("rx_in_data[1]") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "clk_adp";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20");
        }
        fall_constraint(scalar) {
          values("20");
        }
      }
      timing() {
        related_pin : "clk_adp";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20");
        }
        fall_constraint(scalar) {
          values("20");
        }
      }
    }
    }
    bus("tx_out_data") {
      bus_type : tx_out_data;
      direction : output;
    pin("tx_out_data[0]") {
      direction : output;
      capacitance : 0.75;
      timing() {
        related_pin : "clk_adp";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("461.2");
        }
        cell_fall(scalar) {
          values("461.2");
        }
      }
    }
    pin("tx_out_data[1]") {
      direction : output;
      capacitance : 0.75;
      timing() {
        related_pin : "clk_adp";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("465.0");
        }
        cell_fall(scalar) {
          values("465.0");
        }
      }
    }
    }
  }
}
