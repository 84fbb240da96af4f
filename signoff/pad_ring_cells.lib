/* ----------------------------------------------------------------------------
 * pad_ring_cells.lib   Views of the pad ring cells that carry no signal
 * ----------------------------------------------------------------------------
 * The kit gives timing views for its signal and supply pads only. The corner
 * and filler cells of the ring have no signal pin and no arc; this library
 * names them, with their area from the pad LEF, so that the timer links the
 * chip without the kit's placeholder library, whose pad cells carry
 * placeholder limits. Written for the project; valid at every corner.
 */
library (mantis_pad_ring_cells) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;
  cell (sg13g2_Corner) {
    area : 32400.0;
    dont_touch : true;
    dont_use : true;
    is_filler_cell : true;
    cell_leakage_power : 0;
  }
  cell (sg13g2_Filler200) {
    area : 180.0;
    dont_touch : true;
    dont_use : true;
    is_filler_cell : true;
    cell_leakage_power : 0;
  }
  cell (sg13g2_Filler400) {
    area : 360.0;
    dont_touch : true;
    dont_use : true;
    is_filler_cell : true;
    cell_leakage_power : 0;
  }
  cell (sg13g2_Filler1000) {
    area : 900.0;
    dont_touch : true;
    dont_use : true;
    is_filler_cell : true;
    cell_leakage_power : 0;
  }
  cell (sg13g2_Filler2000) {
    area : 1800.0;
    dont_touch : true;
    dont_use : true;
    is_filler_cell : true;
    cell_leakage_power : 0;
  }
  cell (sg13g2_Filler4000) {
    area : 3600.0;
    dont_touch : true;
    dont_use : true;
    is_filler_cell : true;
    cell_leakage_power : 0;
  }
  cell (sg13g2_Filler10000) {
    area : 9000.0;
    dont_touch : true;
    dont_use : true;
    is_filler_cell : true;
    cell_leakage_power : 0;
  }
}
