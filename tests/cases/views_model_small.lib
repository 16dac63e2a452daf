/*
 * ----------------------------------------------------------------------------
 * views_model_small.lib
 * Small davao_scu model that the Liberty read-back passes
 * ----------------------------------------------------------------------------
 */

library (davao_scu_small) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;

  cell (davao_scu) {
    area : 1.0;
    pin (bclk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (core0_req_valid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "bclk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
      timing () {
        related_pin : "bclk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5"); }
        fall_constraint (scalar) { values ("5"); }
      }
    }
    pin (core0_req_ready) {
      direction : output;
      timing () {
        related_pin : "bclk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300"); }
        cell_fall (scalar) { values ("300"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
