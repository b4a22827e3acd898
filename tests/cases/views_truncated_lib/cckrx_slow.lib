library (cckrx_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,318.21");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;

  cell ("cckrx") {
    area : 32598.645;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("bus_clk") {
      direction : input;
      clock : true;
      capacitance : 4.4654;
      rise_capacitance : 4.464423;
      rise_capacitance_range (3.916713, 4.464423);
      fall_capacitance : 4.465383;
      fall_capacitance_range (3.889473, 4.465383);
      max_transition : 318.20993;
      timing() {
        related_pin : "bus_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("71.37,71.59,71.73,71.62,71.01,68.72,63.9,53.61");
        }
        fall_constraint(template_1) {
 values("89.31,89.33,89.45,90.05,91.58,95.25,102.15,115.46");
        }
      }
      timing() {
        related_pin : "bus_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("764.69397");
        }
        fall_constraint(scalar) {
          values("764.69397");
