// NLMS normaliser of the shadow filter array.
// The new reference power P' is formed at S+2 from the stored P and the sample's
// own power. At S+3 the leading one of P' + 2^16 picks the shift sh and, through a
// 16-entry table, the reciprocal R, so no divider is needed. The gain
// g = sat18((e R + round) >> sh) is then formed over S+8 and S+9.
module hn_nlms_norm (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          square_load,
  input  logic                          power_load,
  input  logic [2:0]                    scale_load,
  input  logic                          product_load,
  input  logic                          gain_load,
  input  logic [2*hn_pkg::SAMPLE_W-1:0] sample,
  input  logic [hn_pkg::POWER_W-1:0]    power,
  input  logic [3:0]                    step,
  input  logic [2*hn_pkg::SAMPLE_W-1:0] error,
  output logic [hn_pkg::POWER_W-1:0]    power_next,
  output logic [hn_pkg::COEF_W-1:0]     gain_i,
  output logic [hn_pkg::COEF_W-1:0]     gain_q
);

  import hn_pkg::*;

  localparam int RECIP_W = 11;
  localparam int SHIFT_W = 5;
  localparam int SCALED_W = SAMPLE_W + RECIP_W;

  // Clock gates
  logic square_clk;
  logic power_clk;
  logic [2:0] scale_clk;
  logic product_clk;
  logic gain_clk;

  hn_clock_gate u_gate_square (
    .clk(clk),
    .en(square_load),
    .test_en(scan_en),
    .gclk(square_clk)
  );

  hn_clock_gate u_gate_power (
    .clk(clk),
    .en(power_load),
    .test_en(scan_en),
    .gclk(power_clk)
  );

  hn_clock_gate u_gate_scale0 (
    .clk(clk),
    .en(scale_load[0]),
    .test_en(scan_en),
    .gclk(scale_clk[0])
  );

  hn_clock_gate u_gate_scale1 (
    .clk(clk),
    .en(scale_load[1]),
    .test_en(scan_en),
    .gclk(scale_clk[1])
  );

  hn_clock_gate u_gate_scale2 (
    .clk(clk),
    .en(scale_load[2]),
    .test_en(scan_en),
    .gclk(scale_clk[2])
  );

  hn_clock_gate u_gate_product (
    .clk(clk),
    .en(product_load),
    .test_en(scan_en),
    .gclk(product_clk)
  );

  hn_clock_gate u_gate_gain (
    .clk(clk),
    .en(gain_load),
    .test_en(scan_en),
    .gclk(gain_clk)
  );

  // Sample power
  // The two squares are registered apart and summed in the power update, to keep
  // the adder out of the multiplier's cycle.
  logic [2*SAMPLE_W-2:0] square_i;
  logic [2*SAMPLE_W-2:0] square_q;
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;

  assign sample_i = sample[2*SAMPLE_W-1:SAMPLE_W];
  assign sample_q = sample[SAMPLE_W-1:0];

  always_ff @(posedge square_clk) begin
    square_i <= (2 * SAMPLE_W - 1)'(sample_i * sample_i);
    square_q <= (2 * SAMPLE_W - 1)'(sample_q * sample_q);
  end

  // Power update
  logic [POWER_W-1:0] sample_power;

  assign sample_power = POWER_W'(square_i) + POWER_W'(square_q);

  always_ff @(posedge power_clk) begin
    power_next <= power - (power >> 3) + (sample_power >> 3);
  end

  // Leading one, reciprocal and shift
  logic [POWER_W:0] regularised;
  logic [8:0] upper;
  logic [3:0] lead;
  logic [3:0] fraction;
  logic [RECIP_W-1:0] recip;
  logic [SHIFT_W-1:0] shift;

  assign regularised = {1'b0, power_next} + (POWER_W + 1)'(1 << 16);
  assign upper = regularised[POWER_W:16];

  always_comb begin
    lead = '0;
    for (int i = 1; i < 9; i++) begin
      if (upper[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign fraction = 4'(regularised >> (5'(lead) + 5'd12));
  assign shift = SHIFT_W'(lead) + SHIFT_W'(step);

  // R = floor(65536 / (33 + 2 f))
  always_comb begin
    case (fraction)
      4'd0:    recip = 11'd1985;
      4'd1:    recip = 11'd1872;
      4'd2:    recip = 11'd1771;
      4'd3:    recip = 11'd1680;
      4'd4:    recip = 11'd1598;
      4'd5:    recip = 11'd1524;
      4'd6:    recip = 11'd1456;
      4'd7:    recip = 11'd1394;
      4'd8:    recip = 11'd1337;
      4'd9:    recip = 11'd1285;
      4'd10:   recip = 11'd1236;
      4'd11:   recip = 11'd1191;
      4'd12:   recip = 11'd1149;
      4'd13:   recip = 11'd1110;
      4'd14:   recip = 11'd1074;
      default: recip = 11'd1040;
    endcase
  end

  // Scale held until the residual arrives
  logic [RECIP_W-1:0] recip_4;
  logic [RECIP_W-1:0] recip_6;
  logic [RECIP_W-1:0] recip_8;
  logic [SHIFT_W-1:0] shift_4;
  logic [SHIFT_W-1:0] shift_6;
  logic [SHIFT_W-1:0] shift_8;

  always_ff @(posedge scale_clk[0]) begin
    recip_4 <= recip;
    shift_4 <= shift;
  end

  always_ff @(posedge scale_clk[1]) begin
    recip_6 <= recip_4;
    shift_6 <= shift_4;
  end

  always_ff @(posedge scale_clk[2]) begin
    recip_8 <= recip_6;
    shift_8 <= shift_6;
  end

  // Residual times reciprocal
  logic signed [SCALED_W-1:0] scaled_i;
  logic signed [SCALED_W-1:0] scaled_q;
  logic signed [SCALED_W-1:0] recip_signed;

  assign recip_signed = SCALED_W'(recip_8);

  always_ff @(posedge product_clk) begin
    scaled_i <= SCALED_W'($signed(error[2*SAMPLE_W-1:SAMPLE_W])) * recip_signed;
    scaled_q <= SCALED_W'($signed(error[SAMPLE_W-1:0])) * recip_signed;
  end

  // Rounding shift and saturation
  // Shifting 2 (e R) by sh and then adding one before the last halving rounds
  // exactly as adding 2^(sh-1), and also covers sh = 0 without a special case.
  localparam logic signed [SCALED_W+1:0] GAIN_MAX = (SCALED_W + 2)'((1 << (COEF_W - 1)) - 1);
  localparam logic signed [SCALED_W+1:0] GAIN_MIN = -GAIN_MAX - 1;

  function automatic logic [COEF_W-1:0] round_gain(
    input logic signed [SCALED_W-1:0] value,
    input logic [SHIFT_W-1:0] amount
  );
    logic signed [SCALED_W+1:0] doubled;
    logic signed [SCALED_W+1:0] rounded;
    doubled = {value[SCALED_W-1], value, 1'b0};
    rounded = ((doubled >>> amount) + (SCALED_W + 2)'(1)) >>> 1;
    if (rounded > GAIN_MAX) begin
      return GAIN_MAX[COEF_W-1:0];
    end
    if (rounded < GAIN_MIN) begin
      return GAIN_MIN[COEF_W-1:0];
    end
    return rounded[COEF_W-1:0];
  endfunction

  always_ff @(posedge gain_clk) begin
    gain_i <= round_gain(scaled_i, shift_8);
    gain_q <= round_gain(scaled_q, shift_8);
  end

endmodule
