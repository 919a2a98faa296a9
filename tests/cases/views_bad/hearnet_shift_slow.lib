library (hearnet_shift_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell (hearnet) {
    pin("clk_line") {
      direction : input;
      capacitance : 0.005;
    }
    pin("clk_ring") {
      direction : input;
      capacitance : 0.005;
    }
    pin("clk_scan") {
      direction : input;
      capacitance : 0.005;
      clock : true;
      timing() {
        related_pin : "clk_scan";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("0.3");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.005;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.005;
    }
    pin("sb_valid") {
      direction : input;
      capacitance : 0.005;
      timing() {
        related_pin : "clk_scan";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
      timing() {
        related_pin : "clk_scan";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
    }
    pin("sb_data[0]") {
      direction : input;
      capacitance : 0.005;
      timing() {
        related_pin : "clk_scan";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
      timing() {
        related_pin : "clk_scan";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
    }
    pin("sb_data[1]") {
      direction : input;
      capacitance : 0.005;
      timing() {
        related_pin : "clk_scan";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
      timing() {
        related_pin : "clk_scan";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
    }
    pin("coef_ready") {
      direction : input;
      capacitance : 0.005;
      timing() {
        related_pin : "clk_scan";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
      timing() {
        related_pin : "clk_scan";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
    }
    pin("coef_valid") {
      direction : output;
      capacitance : 0.005;
      timing() {
        related_pin : "clk_scan";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("1.0");
        }
      }
    }
  }
}
