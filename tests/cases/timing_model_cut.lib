library (tmap_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.2,10.2");
  }
  cell ("tmap") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-300,-290", "-310,-300");
        }
        fall_constraint(constraint_2x2) {
          values("-290,-280", "-300,-290");
        }
      }
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
      pin("s_axis_tdata[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("-100,-90", \
                   "-110,-100");
          }
