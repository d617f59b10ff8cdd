/* ========================================================================== */
/* bonaire_slice.lib : one-pin slice timing view for the hand-off cases       */
/* ========================================================================== */

library (bonaire_slice) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (bonaire_slice) {
    area : 120.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
  }
}
