/* ----------------------------------------------------------------------------
   flat_part.lib
   Timing abstract of the flat timing partition
   ---------------------------------------------------------------------------- */

library (flat_part) {
  delay_model             : table_lookup ;
  time_unit               : "1ps" ;
  voltage_unit            : "1V" ;
  current_unit            : "1mA" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit      : "1nW" ;
  nom_process             : 1 ;
  nom_voltage             : 0.63 ;
  nom_temperature         : 100 ;

  cell (flat_part) {
    area : 116.64 ;

    pin (clk) {
      direction   : input ;
      clock       : true ;
      capacitance : 0.5 ;
    }

    pin (d) {
      direction   : input ;
      capacitance : 0.5 ;
      timing () {
        related_pin     : "clk" ;
        timing_type     : setup_rising ;
        rise_constraint (scalar) { values ("20") ; }
        fall_constraint (scalar) { values ("20") ; }
      }
      timing () {
        related_pin     : "clk" ;
        timing_type     : hold_rising ;
        rise_constraint (scalar) { values ("5") ; }
        fall_constraint (scalar) { values ("5") ; }
      }
    }

    pin (q) {
      direction : output ;
      timing () {
        related_pin     : "clk" ;
        timing_type     : rising_edge ;
        cell_rise (scalar)       { values ("40") ; }
        cell_fall (scalar)       { values ("40") ; }
        rise_transition (scalar) { values ("10") ; }
        fall_transition (scalar) { values ("10") ; }
      }
    }
  }
}
