module hearnet (
  // Clocks and resets
  input  logic        clk_line,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        rst_line_n,
  input  logic        rst_ring_n,

  // Subband input (west)
  input  logic        sb_valid,
  input  logic        sb_block_start,
  input  logic [5:0]  sb_index,
  input  logic [71:0] sb_data,

  // Coefficient port (east)
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [8:0]  coef_addr,
  output logic [63:0] coef_data,
  output logic [15:0] coef_cmd,

  // Register ring (south)
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Test (south)
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
