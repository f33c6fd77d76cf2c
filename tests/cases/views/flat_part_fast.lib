/* ----------------------------------------------------------------------------
   flat_part_fast.lib
   Fast timing view of the view check's partition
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
  nom_voltage             : 0.77 ;
  nom_temperature         : 0 ;

  cell (flat_part) {
    area : 116.64 ;

    pin (clk) {
      direction   : input ;
      clock       : true ;
      capacitance : 0.5 ;
      timing () {
        timing_type : min_clock_tree_path ;
        cell_rise (scalar) { values ("160") ; }
        cell_fall (scalar) { values ("160") ; }
      }
      timing () {
        timing_type : max_clock_tree_path ;
        cell_rise (scalar) { values ("180") ; }
        cell_fall (scalar) { values ("180") ; }
      }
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
    }

    pin (q) {
      direction : output ;
      timing () {
        related_pin     : "clk" ;
        timing_type     : rising_edge ;
        cell_rise (scalar)       { values ("90") ; }
        cell_fall (scalar)       { values ("95") ; }
        rise_transition (scalar) { values ("10") ; }
        fall_transition (scalar) { values ("10") ; }
      }
    }
  }
}
