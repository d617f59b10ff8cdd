/* ========================================================================== */
/* check_pass_through_block.lib : ports of a two-bit slice for the top case   */
/* ========================================================================== */

library (check_pass_through_block) {
  type (pt_bits) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (bonaire_slice) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    bus (pt_in) {
      bus_type : pt_bits;
      direction : input;
    }
    bus (pt_out) {
      bus_type : pt_bits;
      direction : output;
    }
  }
}
