// Shadow filter array: an NLMS shadow filter for every subband, one sample per slot.
// A sample's coefficient row is read at S and waits in slot-enabled pipeline
// registers while the FIR runs on the shared multiplier bank at S+4 and the residual
// e leaves at S+8. The bank serves the sample's update at S+11, and the new row
// (taps, P', step) is written back and offered to the swap engine at S+13.
module hn_shadow (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          clearing,
  input  logic [7:0]                    clear_addr,
  input  logic                          adapt_en,
  input  logic                          evt_valid,
  input  logic [5:0]                    evt_sub,
  input  logic [23:0]                   evt_ref,
  input  logic [23:0]                   evt_rx,
  input  logic                          win_valid,
  input  logic [191:0]                  win_x,
  input  logic                          dec_valid,
  input  logic                          dec_retrain,
  input  logic                          dec_decay,
  input  logic [3:0]                    dec_step_fast,
  input  logic [3:0]                    dec_step_slow,
  output logic                          sh_valid,
  output logic [5:0]                    sh_sub,
  output logic [23:0]                   sh_res,
  output logic                          wb_valid,
  output logic [5:0]                    wb_sub,
  output logic [hn_pkg::TAPS_ROW_W-1:0] wb_row
);

  import hn_pkg::*;

  localparam int MEMORIES = COEF_ROW_W / 64;
  localparam int STEP_W = 4;
  localparam int PAIR_W = 2 * SAMPLE_W;
  localparam int PRODUCT_W = COEF_W + SAMPLE_W;
  localparam int GROUP_TAPS = 4;
  localparam int GROUPS = (TAPS + GROUP_TAPS - 1) / GROUP_TAPS;
  localparam int PARTIAL_W = PRODUCT_W + 3;
  localparam int SUM_W = PRODUCT_W + 4;
  localparam int ESTIMATE_W = SUM_W - 16;
  localparam int UPDATE_W = COEF_W + 15;

  typedef logic [TAPS-1:0][TAP_W-1:0] taps_t;
  typedef logic [TAPS-1:0][PAIR_W-1:0] window_t;

  // Sample pipeline, one bit per cycle after S
  logic [13:0] stage_valid;
  logic [12:0] update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      update_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[12:0], evt_valid};
      update_valid <= {update_valid[11:0], evt_valid & adapt_en};
    end
  end

  // Clock gates
  // stageK_clk loads at the end of S+K, updateK_clk likewise for adapting samples only.
  logic accept_clk;
  logic stage1_clk;
  logic stage3_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;
  logic stage9_clk;
  logic stage11_clk;
  logic update4_clk;
  logic update6_clk;
  logic update8_clk;
  logic operand_clk;
  logic write_clk;

  hn_clock_gate u_gate_accept (
    .clk(clk),
    .en(evt_valid),
    .test_en(scan_en),
    .gclk(accept_clk)
  );

  hn_clock_gate u_gate_stage1 (
    .clk(clk),
    .en(stage_valid[1]),
    .test_en(scan_en),
    .gclk(stage1_clk)
  );

  hn_clock_gate u_gate_stage3 (
    .clk(clk),
    .en(stage_valid[3]),
    .test_en(scan_en),
    .gclk(stage3_clk)
  );

  hn_clock_gate u_gate_stage5 (
    .clk(clk),
    .en(stage_valid[5]),
    .test_en(scan_en),
    .gclk(stage5_clk)
  );

  hn_clock_gate u_gate_stage6 (
    .clk(clk),
    .en(stage_valid[6]),
    .test_en(scan_en),
    .gclk(stage6_clk)
  );

  hn_clock_gate u_gate_stage7 (
    .clk(clk),
    .en(stage_valid[7]),
    .test_en(scan_en),
    .gclk(stage7_clk)
  );

  hn_clock_gate u_gate_stage9 (
    .clk(clk),
    .en(stage_valid[9]),
    .test_en(scan_en),
    .gclk(stage9_clk)
  );

  hn_clock_gate u_gate_stage11 (
    .clk(clk),
    .en(stage_valid[11]),
    .test_en(scan_en),
    .gclk(stage11_clk)
  );

  hn_clock_gate u_gate_update4 (
    .clk(clk),
    .en(update_valid[4]),
    .test_en(scan_en),
    .gclk(update4_clk)
  );

  hn_clock_gate u_gate_update6 (
    .clk(clk),
    .en(update_valid[6]),
    .test_en(scan_en),
    .gclk(update6_clk)
  );

  hn_clock_gate u_gate_update8 (
    .clk(clk),
    .en(update_valid[8]),
    .test_en(scan_en),
    .gclk(update8_clk)
  );

  hn_clock_gate u_gate_operand (
    .clk(clk),
    .en(stage_valid[3] | update_valid[10]),
    .test_en(scan_en),
    .gclk(operand_clk)
  );

  hn_clock_gate u_gate_write (
    .clk(clk),
    .en(stage_valid[12] | clearing),
    .test_en(scan_en),
    .gclk(write_clk)
  );

  // Accepted sample
  logic [5:0] sub_0;
  logic [PAIR_W-1:0] reference_0;
  logic [PAIR_W-1:0] received_0;

  always_ff @(posedge accept_clk) begin
    sub_0 <= evt_sub;
    reference_0 <= evt_ref;
    received_0 <= evt_rx;
  end

  // Coefficient memories
  logic [MEMORIES-1:0] mem_enable;
  logic [MEMORIES-1:0] mem_write;
  logic [MEMORIES-1:0] mem_read;
  logic [MEMORIES-1:0][5:0] mem_addr;
  logic [COEF_ROW_W-1:0] write_row;
  logic [COEF_ROW_W-1:0] read_row;
  logic [5:0] sub_12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write <= '0;
      mem_read <= '0;
      mem_addr <= '0;
    end else begin
      for (int i = 0; i < MEMORIES; i++) begin
        mem_enable[i] <= clearing | evt_valid | stage_valid[12];
        mem_write[i] <= clearing | stage_valid[12];
        mem_read[i] <= evt_valid & ~clearing;
        if (clearing) begin
          mem_addr[i] <= clear_addr[5:0];
        end else if (evt_valid) begin
          mem_addr[i] <= evt_sub;
        end else if (stage_valid[12]) begin
          mem_addr[i] <= sub_12;
        end
      end
    end
  end

  hn_sram_64x64 u_coef0 (
    .clk(clk),
    .men(mem_enable[0]),
    .wen(mem_write[0]),
    .ren(mem_read[0]),
    .addr(mem_addr[0]),
    .din(write_row[0*64 +: 64]),
    .bm('1),
    .dout(read_row[0*64 +: 64])
  );

  hn_sram_64x64 u_coef1 (
    .clk(clk),
    .men(mem_enable[1]),
    .wen(mem_write[1]),
    .ren(mem_read[1]),
    .addr(mem_addr[1]),
    .din(write_row[1*64 +: 64]),
    .bm('1),
    .dout(read_row[1*64 +: 64])
  );

  hn_sram_64x64 u_coef2 (
    .clk(clk),
    .men(mem_enable[2]),
    .wen(mem_write[2]),
    .ren(mem_read[2]),
    .addr(mem_addr[2]),
    .din(write_row[2*64 +: 64]),
    .bm('1),
    .dout(read_row[2*64 +: 64])
  );

  hn_sram_64x64 u_coef3 (
    .clk(clk),
    .men(mem_enable[3]),
    .wen(mem_write[3]),
    .ren(mem_read[3]),
    .addr(mem_addr[3]),
    .din(write_row[3*64 +: 64]),
    .bm('1),
    .dout(read_row[3*64 +: 64])
  );

  hn_sram_64x64 u_coef4 (
    .clk(clk),
    .men(mem_enable[4]),
    .wen(mem_write[4]),
    .ren(mem_read[4]),
    .addr(mem_addr[4]),
    .din(write_row[4*64 +: 64]),
    .bm('1),
    .dout(read_row[4*64 +: 64])
  );

  // Old row pipeline
  // Registers are named by the first cycle after S in which they are valid. The
  // S+2 stage takes DOUT with no logic in front, and from S+4 on the power field
  // holds P'.
  taps_t taps_2;
  taps_t taps_4;
  taps_t taps_6;
  taps_t taps_8;
  taps_t taps_10;
  taps_t taps_12;
  logic [POWER_W-1:0] power_2;
  logic [POWER_W-1:0] power_4;
  logic [POWER_W-1:0] power_6;
  logic [POWER_W-1:0] power_8;
  logic [POWER_W-1:0] power_10;
  logic [POWER_W-1:0] power_12;
  logic [STEP_W-1:0] step_2;
  logic [STEP_W-1:0] step_4;
  logic [STEP_W-1:0] step_6;
  logic [STEP_W-1:0] step_8;
  logic [STEP_W-1:0] step_10;
  logic [STEP_W-1:0] step_12;
  logic [5:0] sub_2;
  logic [5:0] sub_4;
  logic [5:0] sub_6;
  logic [5:0] sub_8;
  logic [5:0] sub_10;
  logic [PAIR_W-1:0] received_2;
  logic [PAIR_W-1:0] received_4;
  logic [PAIR_W-1:0] received_6;
  logic [POWER_W-1:0] power_next;
  logic [STEP_W-1:0] step_next;

  always_ff @(posedge stage1_clk) begin
    taps_2 <= read_row[TAPS_ROW_W-1:0];
    power_2 <= read_row[POWER_LSB +: POWER_W];
    step_2 <= read_row[STEP_LSB +: STEP_W];
    sub_2 <= sub_0;
    received_2 <= received_0;
  end

  always_ff @(posedge stage3_clk) begin
    taps_4 <= taps_2;
    power_4 <= power_next;
    step_4 <= step_2;
    sub_4 <= sub_2;
    received_4 <= received_2;
  end

  always_ff @(posedge stage5_clk) begin
    taps_6 <= taps_4;
    power_6 <= power_4;
    step_6 <= step_4;
    sub_6 <= sub_4;
    received_6 <= received_4;
  end

  always_ff @(posedge stage7_clk) begin
    taps_8 <= taps_6;
    power_8 <= power_6;
    step_8 <= step_6;
    sub_8 <= sub_6;
  end

  always_ff @(posedge stage9_clk) begin
    taps_10 <= taps_8;
    power_10 <= power_8;
    step_10 <= step_8;
    sub_10 <= sub_8;
  end

  always_ff @(posedge stage11_clk) begin
    taps_12 <= taps_10;
    power_12 <= power_10;
    step_12 <= step_next;
    sub_12 <= sub_10;
  end

  // Step schedule
  always_comb begin
    step_next = step_10;
    if (dec_valid && dec_retrain) begin
      step_next = dec_step_fast;
    end else if (dec_valid && dec_decay) begin
      if (step_10 < dec_step_slow) begin
        step_next = step_10 + 1'b1;
      end else if (step_10 > dec_step_slow) begin
        step_next = step_10 - 1'b1;
      end
    end
  end

  // Window for the update
  window_t window_5;
  window_t window_7;
  window_t window_9;

  always_ff @(posedge update4_clk) begin
    window_5 <= win_x[TAPS*PAIR_W-1:0];
  end

  always_ff @(posedge update6_clk) begin
    window_7 <= window_5;
  end

  always_ff @(posedge update8_clk) begin
    window_9 <= window_7;
  end

  // Bank operands
  // Each tap's four lanes share one register per operand part: lane 4k+j takes
  // the I part of W or g for j = 0 and 2 and the Q part for j = 1 and 3, and
  // multiplies it by x(n-k).I for j = 0 and 3 and by x(n-k).Q for j = 1 and 2.
  logic [TAPS-1:0][COEF_W-1:0] operand_wide_i;
  logic [TAPS-1:0][COEF_W-1:0] operand_wide_q;
  logic [TAPS-1:0][SAMPLE_W-1:0] operand_narrow_i;
  logic [TAPS-1:0][SAMPLE_W-1:0] operand_narrow_q;
  logic [4*TAPS-1:0][COEF_W-1:0] lane_wide;
  logic [4*TAPS-1:0][SAMPLE_W-1:0] lane_narrow;
  logic [4*TAPS-1:0][PRODUCT_W-1:0] product;
  logic [COEF_W-1:0] gain_i;
  logic [COEF_W-1:0] gain_q;
  window_t window_now;

  assign window_now = win_x[TAPS*PAIR_W-1:0];

  always_ff @(posedge operand_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (stage_valid[3]) begin
        operand_wide_i[k] <= taps_2[k][COEF_W-1:0];
        operand_wide_q[k] <= taps_2[k][TAP_W-1:COEF_W];
        operand_narrow_i[k] <= window_now[k][PAIR_W-1:SAMPLE_W];
        operand_narrow_q[k] <= window_now[k][SAMPLE_W-1:0];
      end else begin
        operand_wide_i[k] <= gain_i;
        operand_wide_q[k] <= gain_q;
        operand_narrow_i[k] <= window_9[k][PAIR_W-1:SAMPLE_W];
        operand_narrow_q[k] <= window_9[k][SAMPLE_W-1:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      lane_wide[4*k] = operand_wide_i[k];
      lane_wide[4*k+1] = operand_wide_q[k];
      lane_wide[4*k+2] = operand_wide_i[k];
      lane_wide[4*k+3] = operand_wide_q[k];
      lane_narrow[4*k] = operand_narrow_i[k];
      lane_narrow[4*k+1] = operand_narrow_q[k];
      lane_narrow[4*k+2] = operand_narrow_q[k];
      lane_narrow[4*k+3] = operand_narrow_i[k];
    end
  end

  hn_mult_bank #(
    .TAPS(TAPS)
  ) u_mult_bank (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage_valid[4] | update_valid[11]),
    .wide(lane_wide),
    .narrow(lane_narrow),
    .product(product)
  );

  // FIR partial sums
  logic [GROUPS-1:0][PARTIAL_W-1:0] partial_i;
  logic [GROUPS-1:0][PARTIAL_W-1:0] partial_q;
  logic signed [PARTIAL_W-1:0] group_i [GROUPS];
  logic signed [PARTIAL_W-1:0] group_q [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_i[g] = '0;
      group_q[g] = '0;
      for (int j = 0; j < GROUP_TAPS; j++) begin
        if (g * GROUP_TAPS + j < TAPS) begin
          group_i[g] = group_i[g]
                     + PARTIAL_W'($signed(product[4*(g*GROUP_TAPS+j)]))
                     - PARTIAL_W'($signed(product[4*(g*GROUP_TAPS+j)+1]));
          group_q[g] = group_q[g]
                     + PARTIAL_W'($signed(product[4*(g*GROUP_TAPS+j)+2]))
                     + PARTIAL_W'($signed(product[4*(g*GROUP_TAPS+j)+3]));
        end
      end
    end
  end

  always_ff @(posedge stage5_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_i[g] <= group_i[g];
      partial_q[g] <= group_q[g];
    end
  end

  // FIR output y = (acc + 2^15) >> 16
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic [ESTIMATE_W-1:0] estimate_i;
  logic [ESTIMATE_W-1:0] estimate_q;

  always_comb begin
    sum_i = SUM_W'(1 << 15);
    sum_q = SUM_W'(1 << 15);
    for (int g = 0; g < GROUPS; g++) begin
      sum_i = sum_i + SUM_W'($signed(partial_i[g]));
      sum_q = sum_q + SUM_W'($signed(partial_q[g]));
    end
  end

  always_ff @(posedge stage6_clk) begin
    estimate_i <= sum_i[SUM_W-1:16];
    estimate_q <= sum_q[SUM_W-1:16];
  end

  // Residual e = sat12(d - y)
  localparam logic signed [ESTIMATE_W:0] RESIDUAL_MAX = (ESTIMATE_W + 1)'((1 << (SAMPLE_W - 1)) - 1);
  localparam logic signed [ESTIMATE_W:0] RESIDUAL_MIN = -RESIDUAL_MAX - 1;

  function automatic logic [SAMPLE_W-1:0] saturate_residual(
    input logic signed [ESTIMATE_W:0] value
  );
    if (value > RESIDUAL_MAX) begin
      return RESIDUAL_MAX[SAMPLE_W-1:0];
    end
    if (value < RESIDUAL_MIN) begin
      return RESIDUAL_MIN[SAMPLE_W-1:0];
    end
    return value[SAMPLE_W-1:0];
  endfunction

  logic signed [ESTIMATE_W:0] difference_i;
  logic signed [ESTIMATE_W:0] difference_q;
  logic [PAIR_W-1:0] residual;

  assign difference_i = (ESTIMATE_W + 1)'($signed(received_6[PAIR_W-1:SAMPLE_W]))
                      - (ESTIMATE_W + 1)'($signed(estimate_i));
  assign difference_q = (ESTIMATE_W + 1)'($signed(received_6[SAMPLE_W-1:0]))
                      - (ESTIMATE_W + 1)'($signed(estimate_q));

  always_ff @(posedge stage7_clk) begin
    residual <= {saturate_residual(difference_i), saturate_residual(difference_q)};
  end

  assign sh_valid = stage_valid[8];
  assign sh_sub = sub_8;
  assign sh_res = residual;

  // Normaliser and gain
  hn_nlms_norm u_nlms_norm (
    .clk(clk),
    .scan_en(scan_en),
    .square_load(stage_valid[0]),
    .power_load(stage_valid[2]),
    .scale_load({update_valid[7], update_valid[5], update_valid[3]}),
    .product_load(update_valid[8]),
    .gain_load(update_valid[9]),
    .sample(reference_0),
    .power(power_2),
    .step(step_2),
    .error(residual),
    .power_next(power_next),
    .gain_i(gain_i),
    .gain_q(gain_q)
  );

  // Tap update W' = sat18(W + ((m + 2^13) >> 14))
  // W is added above the product's rounding point, so one sum and one shift give
  // the exact result of rounding first and adding after.
  localparam logic signed [UPDATE_W-15:0] TAP_MAX = (UPDATE_W - 14)'((1 << (COEF_W - 1)) - 1);
  localparam logic signed [UPDATE_W-15:0] TAP_MIN = -TAP_MAX - 1;

  function automatic logic [COEF_W-1:0] saturate_tap(
    input logic signed [UPDATE_W-15:0] value
  );
    if (value > TAP_MAX) begin
      return TAP_MAX[COEF_W-1:0];
    end
    if (value < TAP_MIN) begin
      return TAP_MIN[COEF_W-1:0];
    end
    return value[COEF_W-1:0];
  endfunction

  taps_t taps_next;
  logic signed [UPDATE_W-1:0] update_i [TAPS];
  logic signed [UPDATE_W-1:0] update_q [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      update_i[k] = UPDATE_W'($signed({taps_12[k][COEF_W-1:0], 14'd0}))
                  + UPDATE_W'($signed(product[4*k]))
                  + UPDATE_W'($signed(product[4*k+1]))
                  + UPDATE_W'(1 << 13);
      update_q[k] = UPDATE_W'($signed({taps_12[k][TAP_W-1:COEF_W], 14'd0}))
                  + UPDATE_W'($signed(product[4*k+3]))
                  - UPDATE_W'($signed(product[4*k+2]))
                  + UPDATE_W'(1 << 13);
      if (update_valid[12]) begin
        taps_next[k] = {saturate_tap(update_q[k][UPDATE_W-1:14]), saturate_tap(update_i[k][UPDATE_W-1:14])};
      end else begin
        taps_next[k] = taps_12[k];
      end
    end
  end

  // Write-back row
  logic [COEF_ROW_W-1:0] row_next;

  always_comb begin
    row_next = '0;
    row_next[TAPS_ROW_W-1:0] = taps_next;
    row_next[POWER_LSB +: POWER_W] = power_12;
    row_next[STEP_LSB +: STEP_W] = step_12;
  end

  always_ff @(posedge write_clk) begin
    if (clearing) begin
      write_row <= '0;
    end else begin
      write_row <= row_next;
    end
  end

  assign wb_valid = stage_valid[13];
  assign wb_sub = sub_12;
  assign wb_row = write_row[TAPS_ROW_W-1:0];

  // Unused inputs and memory bits
  logic unused_bits;
  assign unused_bits = ^{clear_addr[7:6], win_x, read_row};

endmodule
