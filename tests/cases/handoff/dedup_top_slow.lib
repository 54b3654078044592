/* Small block for the hand-off read-back tests */
library (dedup_top_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  type (data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (dedup_top) {
    area : 400;
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 2;
    }
    pin (in_a) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    bus (data) {
      bus_type : data_bus;
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1;
    }
    pin (out_b) {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("200"); }
        cell_fall (scalar) { values ("200"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (tie_out) {
      direction : output;
    }
  }
}
