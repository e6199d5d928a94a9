library (splice_cells) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, pf) ;
  pulling_resistance_unit : "1kohm" ;
  nom_voltage : 1.2 ;
  nom_temperature : 25 ;
  nom_process : 1 ;
  cell (splice_source) {
    area : 1.92 ;
    pin (Y) { direction : output ; function : "1" ; }
  }
  cell (splice_step) {
    area : 1.92 ;
    pin (A) { direction : input ; capacitance : 0.002 ; }
  }
  cell (splice_sink) {
    area : 1.92 ;
    pin (A) { direction : input ; capacitance : 0.002 ; }
  }
}
