package hn_pkg;

  // Sizing
  localparam int TAPS = `ifdef HN_TAPS `HN_TAPS `else 8 `endif;
  localparam int SUBBANDS = 64;
  localparam int HIST_DEPTH = 8;

  // Sample and coefficient widths
  localparam int SAMPLE_W = 12;
  localparam int COEF_W = 18;
  localparam int TAP_W = 2 * COEF_W;
  localparam int COEF_ROW_W = 320;
  localparam int TAPS_ROW_W = TAPS * TAP_W;
  localparam int HIST_ROW_W = HIST_DEPTH * 2 * SAMPLE_W;
  localparam int STAT_ROW_W = 256;

  // Adaptation state in the coefficient row
  localparam int POWER_W = 24;
  localparam int POWER_LSB = 288;
  localparam int STEP_LSB = 312;

  // Memory clearing after reset
  localparam int CLEAR_CYCLES = 256;

endpackage
