/* A clock gate whose output arcs are conditioned on the enable alone, so
   that none of them holds while the test pin keeps the gate open. */
library (case_clock_gate) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  voltage_unit : "1V";
  current_unit : "1mA";
  cell (CASE_ICG) {
    area : 0.3;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
       table : "L L L : - : L , \
                L L H : - : H , \
                L H - : - : H , \
                H - - : - : N "; }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "ENA";
        cell_fall (scalar) { values ("20"); }
        fall_transition (scalar) { values ("10"); }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("20"); }
        rise_transition (scalar) { values ("10"); }
      }
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
      capacitance : 0.5;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
      capacitance : 0.5;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
      capacitance : 0.5;
    }
  }
}
