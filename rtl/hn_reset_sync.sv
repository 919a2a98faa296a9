// Reset synchroniser: asynchronous assert, synchronous release, bypassed in test mode
module hn_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  // Test bypass in one kit mux, so the reset cannot glitch through split gates
  sg13g2_mux2_1 u_bypass (
    .A0(sync_out),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_out_n)
  );

endmodule
