// Shared bank of 4*TAPS signed 18 by 12 multipliers with registered products
module hn_mult_bank #(
  parameter int TAPS = hn_pkg::TAPS
) (
  input  logic                                                     clk,
  input  logic                                                     scan_en,
  input  logic                                                     load,
  input  logic [4*TAPS-1:0][hn_pkg::COEF_W-1:0]                    wide,
  input  logic [4*TAPS-1:0][hn_pkg::SAMPLE_W-1:0]                  narrow,
  output logic [4*TAPS-1:0][hn_pkg::COEF_W+hn_pkg::SAMPLE_W-1:0]   product
);

  localparam int COUNT = 4 * TAPS;
  localparam int PRODUCT_W = hn_pkg::COEF_W + hn_pkg::SAMPLE_W;

  logic bank_clk;

  hn_clock_gate u_gate (
    .clk(clk),
    .en(load),
    .test_en(scan_en),
    .gclk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < COUNT; i++) begin
      product[i] <= PRODUCT_W'($signed(wide[i]) * $signed(narrow[i]));
    end
  end

endmodule
