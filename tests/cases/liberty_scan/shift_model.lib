/* Written for the self-test of scripts/check_liberty_scan.py: a cell with a
   clock and a scan enable, in the form that OpenSTA write_timing_model gives. */
library (liberty_scan_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("blk") {
    pin("dir_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 9.0;
      timing() {
        related_pin : "dir_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
        fall_constraint(scalar) {
          values("100.0");
        }
      }
      timing() {
        related_pin : "dir_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
        fall_constraint(scalar) {
          values("100.0");
        }
      }
    }
  }
}
