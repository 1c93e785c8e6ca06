library (part_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.88000,  5.76000,  11.52000");
  }
  cell (part) {
    pin("data_in") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("77.0");
        }
        fall_constraint(scalar) {
          values("84.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-45.0");
        }
        fall_constraint(scalar) {
          values("-44.0");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.03;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("208.0,210.0,214.0");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("209.0,211.0,215.0");
        }
      }
    }
  }
}
