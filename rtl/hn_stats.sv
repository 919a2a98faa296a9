// Statistics of the active and shadow residuals.
// Each sample reads its subband's statistics row in its phase-0 cycle S, and a block-end sample
// also reads the residual history word of its block. Energies, lag correlations and block sums
// are updated in clock-gated stages, the shadow residual joins at S+8, and the row goes back at
// S+11 with the decision of hn_decide. A register named sK_name holds its value in S+K and S+K+1.
module hn_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clearing,
  input  logic [7:0]   clear_addr,
  input  logic         evt_valid,
  input  logic [5:0]   evt_sub,
  input  logic [23:0]  evt_ref,
  input  logic [23:0]  evt_rx,
  input  logic [23:0]  evt_res,
  input  logic         evt_first,
  input  logic         evt_last,
  input  logic         evt_block_start,
  input  logic [3:0]   evt_blk,
  input  logic         evt_hist_full,
  // Only the sign bits of the window are read, and the stage valids stand in for win_valid
  // and sh_valid.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         win_valid,
  input  logic [191:0] win_x,
  input  logic         sh_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]  sh_res,
  input  logic [3:0]   margin,
  input  logic [3:0]   swap_blocks,
  input  logic [1:0]   jump_shift,
  input  logic [9:0]   corr_thresh,
  input  logic [3:0]   step_fast,
  input  logic [3:0]   step_slow,
  output logic         dec_valid,
  output logic [5:0]   dec_sub,
  output logic         dec_retrain,
  output logic         dec_decay,
  output logic         dec_mark,
  output logic         dec_cancel,
  output logic [3:0]   dec_step_fast,
  output logic [3:0]   dec_step_slow,
  output logic         cnt_retrain,
  output logic         st_rd_valid,
  output logic [5:0]   st_rd_sub,
  output logic [255:0] st_rd_row
);

  // Squares in two steps
  // A 12-bit part v is split as 64 h + l, and the products h*h, h*l and l*l are registered
  // before they are summed, because a whole 12x12 square leaves no margin in one slow-corner cycle.
  function automatic logic [34:0] square_parts(input logic [11:0] value);
    logic signed [5:0]  high;
    logic signed [6:0]  low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [11:0] high_square;
    logic signed [12:0] middle;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        [11:0] low_square;
    high = value[11:6];
    low = {1'b0, value[5:0]};
    high_square = high * high;
    middle = high * low;
    low_square = 12'(low * low);
    return {high_square[10:0], middle[11:0], low_square};
  endfunction

  function automatic logic [23:0] square_sum(input logic [34:0] parts);
    logic [23:0] high_square;
    logic [23:0] middle;
    logic [23:0] low_square;
    high_square = 24'(parts[34:24]) << 12;
    middle = {{12{parts[23]}}, parts[23:12]} << 7;
    low_square = 24'(parts[11:0]);
    return high_square + middle + low_square;
  endfunction

  // Energies
  function automatic logic [19:0] leak(input logic [19:0] energy);
    return energy - (energy >> 4);
  endfunction

  function automatic logic [15:0] block_energy(input logic [16:0] eighth);
    return eighth[16] ? 16'hFFFF : eighth[15:0];
  endfunction

  // Stage valids
  logic [10:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 11'd0;
    end else begin
      stage_valid <= {stage_valid[9:0], evt_valid};
    end
  end

  // Clock gates
  // load_clock[K] loads the registers that become valid at S+K. Two more gates serve the
  // residual words, which are only read for block-end samples, and the write-back flops.
  logic [10:0] load_enable;
  logic [10:0] load_clock;
  logic        resid_clock;
  logic        write_clock;
  logic        s0_last;

  assign load_enable = {stage_valid[9:0], evt_valid};

  for (genvar k = 0; k < 11; k++) begin : g_load
    hn_clock_gate u_gate (
      .clk(clk),
      .en(load_enable[k]),
      .test_en(scan_en),
      .gclk(load_clock[k])
    );
  end

  hn_clock_gate u_resid_gate (
    .clk(clk),
    .en(stage_valid[1] && s0_last),
    .test_en(scan_en),
    .gclk(resid_clock)
  );

  hn_clock_gate u_write_gate (
    .clk(clk),
    .en(clearing || stage_valid[10]),
    .test_en(scan_en),
    .gclk(write_clock)
  );

  // Memory ports
  logic [3:0]       stat_men;
  logic [3:0]       stat_wen;
  logic [3:0]       stat_ren;
  logic [3:0][5:0]  stat_addr;
  logic [3:0][63:0] stat_dout;
  logic [246:0]     row_write;
  logic [1:0]       resid_men;
  logic [1:0]       resid_wen;
  logic [1:0]       resid_ren;
  logic [1:0][7:0]  resid_addr;
  logic [1:0][15:0] resid_value;
  logic [1:0][3:0]  resid_field;
  logic [1:0][63:0] resid_din;
  logic [1:0][63:0] resid_bm;
  logic [1:0][63:0] resid_dout;
  logic [5:0]       s10_sub;
  logic [3:0]       s10_blk;
  logic             s10_last;
  logic             write_last;

  assign write_last = stage_valid[10] && s10_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_men <= 4'd0;
      stat_wen <= 4'd0;
      stat_ren <= 4'd0;
      resid_men <= 2'd0;
      resid_wen <= 2'd0;
      resid_ren <= 2'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        stat_men[m] <= clearing || evt_valid || stage_valid[10];
        stat_wen[m] <= clearing || stage_valid[10];
        stat_ren[m] <= evt_valid;
      end
      for (int m = 0; m < 2; m++) begin
        resid_men[m] <= clearing || (evt_valid && evt_last) || write_last;
        resid_wen[m] <= clearing || write_last;
        resid_ren[m] <= evt_valid && evt_last;
      end
    end
  end

  // Reads load in phase 1 from the event and writes in phase 0 from stage 10, so the two
  // never meet.
  always_ff @(posedge clk) begin
    if (clearing) begin
      for (int m = 0; m < 4; m++) begin
        stat_addr[m] <= clear_addr[5:0];
      end
      for (int m = 0; m < 2; m++) begin
        resid_addr[m] <= clear_addr;
      end
    end else if (evt_valid) begin
      for (int m = 0; m < 4; m++) begin
        stat_addr[m] <= evt_sub;
      end
      for (int m = 0; m < 2; m++) begin
        resid_addr[m] <= {evt_blk, evt_sub[5:2]};
      end
    end else if (stage_valid[10]) begin
      for (int m = 0; m < 4; m++) begin
        stat_addr[m] <= s10_sub;
      end
      for (int m = 0; m < 2; m++) begin
        resid_addr[m] <= {s10_blk, s10_sub[5:2]};
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_resid_pin
    assign resid_din[m] = {4{resid_value[m]}};
    for (genvar f = 0; f < 4; f++) begin : g_field
      assign resid_bm[m][16 * f +: 16] = {16{resid_field[m][f]}};
    end
  end

  // Row bits 255:247 are always zero, so those pins are tied instead of stored.
  hn_sram_64x64 u_stat0 (
    .clk(clk),
    .men(stat_men[0]),
    .wen(stat_wen[0]),
    .ren(stat_ren[0]),
    .addr(stat_addr[0]),
    .din(row_write[63:0]),
    .bm({64{1'b1}}),
    .dout(stat_dout[0])
  );

  hn_sram_64x64 u_stat1 (
    .clk(clk),
    .men(stat_men[1]),
    .wen(stat_wen[1]),
    .ren(stat_ren[1]),
    .addr(stat_addr[1]),
    .din(row_write[127:64]),
    .bm({64{1'b1}}),
    .dout(stat_dout[1])
  );

  hn_sram_64x64 u_stat2 (
    .clk(clk),
    .men(stat_men[2]),
    .wen(stat_wen[2]),
    .ren(stat_ren[2]),
    .addr(stat_addr[2]),
    .din(row_write[191:128]),
    .bm({64{1'b1}}),
    .dout(stat_dout[2])
  );

  hn_sram_64x64 u_stat3 (
    .clk(clk),
    .men(stat_men[3]),
    .wen(stat_wen[3]),
    .ren(stat_ren[3]),
    .addr(stat_addr[3]),
    .din({9'd0, row_write[246:192]}),
    .bm({64{1'b1}}),
    .dout(stat_dout[3])
  );

  hn_sram_256x64 u_resid0 (
    .clk(clk),
    .men(resid_men[0]),
    .wen(resid_wen[0]),
    .ren(resid_ren[0]),
    .addr(resid_addr[0]),
    .din(resid_din[0]),
    .bm(resid_bm[0]),
    .dout(resid_dout[0])
  );

  hn_sram_256x64 u_resid1 (
    .clk(clk),
    .men(resid_men[1]),
    .wen(resid_wen[1]),
    .ren(resid_ren[1]),
    .addr(resid_addr[1]),
    .din(resid_din[1]),
    .bm(resid_bm[1]),
    .dout(resid_dout[1])
  );

  // Stage 0: event
  logic [23:0] s0_ref;
  logic [23:0] s0_rx;
  logic [23:0] s0_res;
  logic        s0_first;
  logic [5:0]  s0_sub;
  logic [3:0]  s0_blk;

  always_ff @(posedge load_clock[0]) begin
    s0_ref <= evt_ref;
    s0_rx <= evt_rx;
    s0_res <= evt_res;
    s0_first <= evt_first;
    s0_last <= evt_last;
    s0_sub <= evt_sub;
    s0_blk <= evt_blk;
  end

  // Stage 1: partial squares
  logic [34:0] s1_parts_ref_i;
  logic [34:0] s1_parts_ref_q;
  logic [34:0] s1_parts_rx_i;
  logic [34:0] s1_parts_rx_q;
  logic [34:0] s1_parts_res_i;
  logic [34:0] s1_parts_res_q;

  always_ff @(posedge load_clock[1]) begin
    s1_parts_ref_i <= square_parts(s0_ref[23:12]);
    s1_parts_ref_q <= square_parts(s0_ref[11:0]);
    s1_parts_rx_i <= square_parts(s0_rx[23:12]);
    s1_parts_rx_q <= square_parts(s0_rx[11:0]);
    s1_parts_res_i <= square_parts(s0_res[23:12]);
    s1_parts_res_q <= square_parts(s0_res[11:0]);
  end

  // Stage 2: powers, old row
  logic [15:0]  s2_power_ref;
  logic [15:0]  s2_power_rx;
  logic [15:0]  s2_power_res;
  logic         s2_first;
  logic         s2_last;
  logic [5:0]   s2_sub;
  logic [3:0]   s2_blk;
  logic [1:0]   s2_res_sign;
  logic [246:0] s2_row;
  logic [63:0]  s2_resid_active;
  logic [63:0]  s2_resid_shadow;

  always_ff @(posedge load_clock[2]) begin
    s2_power_ref <= 16'((square_sum(s1_parts_ref_i) + square_sum(s1_parts_ref_q)) >> 8);
    s2_power_rx <= 16'((square_sum(s1_parts_rx_i) + square_sum(s1_parts_rx_q)) >> 8);
    s2_power_res <= 16'((square_sum(s1_parts_res_i) + square_sum(s1_parts_res_q)) >> 8);
    s2_first <= s0_first;
    s2_last <= s0_last;
    s2_sub <= s0_sub;
    s2_blk <= s0_blk;
    s2_res_sign <= {s0_res[23], s0_res[11]};
    s2_row <= {stat_dout[3][54:0], stat_dout[2], stat_dout[1], stat_dout[0]};
  end

  always_ff @(posedge resid_clock) begin
    s2_resid_active <= resid_dout[0];
    s2_resid_shadow <= resid_dout[1];
  end

  // Stage 3: leaky energies, block sum, history sums less the outgoing block
  logic [19:0] old_energy_ref;
  logic [19:0] old_energy_rx;
  logic [19:0] old_energy_res;
  logic [19:0] old_energy_shadow;
  logic [19:0] old_sum_active;
  logic [19:0] old_sum_shadow;
  logic [20:0] old_hist_active;
  logic [20:0] old_hist_shadow;
  logic [15:0] old_block_active;
  logic [15:0] old_block_shadow;

  assign old_energy_ref = s2_row[19:0];
  assign old_energy_rx = s2_row[39:20];
  assign old_energy_res = s2_row[59:40];
  assign old_energy_shadow = s2_row[79:60];
  assign old_sum_active = s2_row[179:160];
  assign old_sum_shadow = s2_row[199:180];
  assign old_hist_active = s2_row[220:200];
  assign old_hist_shadow = s2_row[241:221];
  assign old_block_active = s2_last ? s2_resid_active[16 * s2_sub[1:0] +: 16] : 16'd0;
  assign old_block_shadow = s2_last ? s2_resid_shadow[16 * s2_sub[1:0] +: 16] : 16'd0;

  logic [19:0] s3_energy_ref;
  logic [19:0] s3_energy_rx;
  logic [19:0] s3_energy_res;
  logic [19:0] s3_sum_active;
  logic [19:0] s3_decay_shadow;
  logic [19:0] s3_base_shadow;
  logic [20:0] s3_hist_active;
  logic [20:0] s3_hist_shadow;

  always_ff @(posedge load_clock[3]) begin
    s3_energy_ref <= leak(old_energy_ref) + 20'(s2_power_ref);
    s3_energy_rx <= leak(old_energy_rx) + 20'(s2_power_rx);
    s3_energy_res <= leak(old_energy_res) + 20'(s2_power_res);
    s3_sum_active <= (s2_first ? 20'd0 : old_sum_active) + 20'(s2_power_res[15:2]);
    s3_decay_shadow <= leak(old_energy_shadow);
    s3_base_shadow <= s2_first ? 20'd0 : old_sum_shadow;
    s3_hist_active <= old_hist_active - 21'(old_block_active);
    s3_hist_shadow <= old_hist_shadow - 21'(old_block_shadow);
  end

  // Stage 4: lag correlations, active block energy
  logic [79:0] corr_next;
  logic [15:0] block_active;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic signed [10:0] old;
      logic signed [10:0] step;
      logic               same_i;
      logic               same_q;
      old = {s2_row[80 + 10 * l + 9], s2_row[80 + 10 * l +: 10]};
      same_i = s2_res_sign[1] == win_x[24 * l + 23];
      same_q = s2_res_sign[0] == win_x[24 * l + 11];
      if (same_i && same_q) begin
        step = 11'sd16;
      end else if (!same_i && !same_q) begin
        step = -11'sd16;
      end else begin
        step = 11'sd0;
      end
      corr_next[10 * l +: 10] = 10'(old - (old >>> 4) + step);
    end
  end

  assign block_active = block_energy(s3_sum_active[19:3]);

  logic [79:0] s4_corr;
  logic [15:0] s4_block_active;
  logic [20:0] s4_hist_active;
  logic        s4_last;
  logic [5:0]  s4_sub;
  logic [3:0]  s4_blk;

  always_ff @(posedge load_clock[4]) begin
    s4_corr <= corr_next;
    s4_block_active <= block_active;
    s4_hist_active <= s3_hist_active + (s2_last ? 21'(block_active) : 21'd0);
    s4_last <= s2_last;
    s4_sub <= s2_sub;
    s4_blk <= s2_blk;
  end

  // Stages 5 to 8: carried to the write-back
  logic [19:0] s5_energy_ref;
  logic [19:0] s5_energy_rx;
  logic [19:0] s5_energy_res;
  logic [19:0] s5_sum_active;
  logic [19:0] s5_decay_shadow;
  logic [19:0] s5_base_shadow;
  logic [20:0] s5_hist_shadow;

  always_ff @(posedge load_clock[5]) begin
    s5_energy_ref <= s3_energy_ref;
    s5_energy_rx <= s3_energy_rx;
    s5_energy_res <= s3_energy_res;
    s5_sum_active <= s3_sum_active;
    s5_decay_shadow <= s3_decay_shadow;
    s5_base_shadow <= s3_base_shadow;
    s5_hist_shadow <= s3_hist_shadow;
  end

  logic [79:0] s6_corr;
  logic [15:0] s6_block_active;
  logic [20:0] s6_hist_active;
  logic        s6_last;
  logic [5:0]  s6_sub;
  logic [3:0]  s6_blk;

  always_ff @(posedge load_clock[6]) begin
    s6_corr <= s4_corr;
    s6_block_active <= s4_block_active;
    s6_hist_active <= s4_hist_active;
    s6_last <= s4_last;
    s6_sub <= s4_sub;
    s6_blk <= s4_blk;
  end

  logic [19:0] s7_energy_ref;
  logic [19:0] s7_energy_rx;
  logic [19:0] s7_energy_res;
  logic [19:0] s7_sum_active;
  logic [19:0] s7_decay_shadow;
  logic [19:0] s7_base_shadow;
  logic [20:0] s7_hist_shadow;

  always_ff @(posedge load_clock[7]) begin
    s7_energy_ref <= s5_energy_ref;
    s7_energy_rx <= s5_energy_rx;
    s7_energy_res <= s5_energy_res;
    s7_sum_active <= s5_sum_active;
    s7_decay_shadow <= s5_decay_shadow;
    s7_base_shadow <= s5_base_shadow;
    s7_hist_shadow <= s5_hist_shadow;
  end

  logic [79:0] s8_corr;
  logic [15:0] s8_block_active;
  logic [20:0] s8_hist_active;
  logic        s8_last;
  logic [5:0]  s8_sub;
  logic [3:0]  s8_blk;

  always_ff @(posedge load_clock[8]) begin
    s8_corr <= s6_corr;
    s8_block_active <= s6_block_active;
    s8_hist_active <= s6_hist_active;
    s8_last <= s6_last;
    s8_sub <= s6_sub;
    s8_blk <= s6_blk;
  end

  // Stage 9: shadow residual, partial squares
  logic [19:0] s9_energy_ref;
  logic [19:0] s9_energy_rx;
  logic [19:0] s9_energy_res;
  logic [19:0] s9_sum_active;
  logic [19:0] s9_decay_shadow;
  logic [19:0] s9_base_shadow;
  logic [20:0] s9_hist_shadow;
  logic [34:0] s9_parts_shadow_i;
  logic [34:0] s9_parts_shadow_q;

  always_ff @(posedge load_clock[9]) begin
    s9_energy_ref <= s7_energy_ref;
    s9_energy_rx <= s7_energy_rx;
    s9_energy_res <= s7_energy_res;
    s9_sum_active <= s7_sum_active;
    s9_decay_shadow <= s7_decay_shadow;
    s9_base_shadow <= s7_base_shadow;
    s9_hist_shadow <= s7_hist_shadow;
    s9_parts_shadow_i <= square_parts(sh_res[23:12]);
    s9_parts_shadow_q <= square_parts(sh_res[11:0]);
  end

  // Stage 10: shadow energy and block sum
  // The old value is put above the binary point of the power, so that one sum and a shift give
  // the floor of the power added to the old value.
  logic [23:0] power_shadow;

  assign power_shadow = square_sum(s9_parts_shadow_i) + square_sum(s9_parts_shadow_q);

  logic [79:0] s10_corr;
  logic [15:0] s10_block_active;
  logic [20:0] s10_hist_active;
  logic [19:0] s10_energy_shadow;
  logic [19:0] s10_sum_shadow;

  always_ff @(posedge load_clock[10]) begin
    s10_corr <= s8_corr;
    s10_block_active <= s8_block_active;
    s10_hist_active <= s8_hist_active;
    s10_last <= s8_last;
    s10_sub <= s8_sub;
    s10_blk <= s8_blk;
    s10_energy_shadow <= 20'(({8'd0, s9_decay_shadow, 8'd0} + {12'd0, power_shadow}) >> 8);
    s10_sum_shadow <= 20'(({10'd0, s9_base_shadow, 10'd0} + {16'd0, power_shadow}) >> 10);
  end

  // Decision
  logic [3:0] win_count_next;
  logic       corr_high_next;

  hn_decide u_decide (
    .clk(clk),
    .rst_n(rst_n),
    .event_clock(load_clock[0]),
    .load_clock(load_clock[10:2]),
    .write_valid(stage_valid[10]),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_block_start(evt_block_start),
    .evt_hist_full(evt_hist_full),
    .margin(margin),
    .swap_blocks(swap_blocks),
    .jump_shift(jump_shift),
    .corr_thresh(corr_thresh),
    .step_fast(step_fast),
    .step_slow(step_slow),
    .hist_mean(old_hist_active[20:4]),
    .win_count(s2_row[245:242]),
    .corr_high(s2_row[246]),
    .block_active(s4_block_active),
    .corr(s4_corr),
    .sum_active(s9_sum_active),
    .sum_shadow(s10_sum_shadow),
    .win_count_next(win_count_next),
    .corr_high_next(corr_high_next),
    .dec_valid(dec_valid),
    .dec_retrain(dec_retrain),
    .dec_decay(dec_decay),
    .dec_mark(dec_mark),
    .dec_cancel(dec_cancel),
    .dec_step_fast(dec_step_fast),
    .dec_step_slow(dec_step_slow),
    .cnt_retrain(cnt_retrain)
  );

  // Write-back
  logic [15:0]  block_shadow;
  logic [20:0]  hist_shadow_next;
  logic [246:0] row_next;

  assign block_shadow = block_energy(s10_sum_shadow[19:3]);
  assign hist_shadow_next = s9_hist_shadow + (s10_last ? 21'(block_shadow) : 21'd0);
  assign row_next = {
    corr_high_next,
    win_count_next,
    hist_shadow_next,
    s10_hist_active,
    s10_sum_shadow,
    s9_sum_active,
    s10_corr,
    s10_energy_shadow,
    s9_energy_res,
    s9_energy_rx,
    s9_energy_ref
  };

  always_ff @(posedge write_clock) begin
    row_write <= clearing ? 247'd0 : row_next;
    resid_value[0] <= clearing ? 16'd0 : s10_block_active;
    resid_value[1] <= clearing ? 16'd0 : block_shadow;
    for (int m = 0; m < 2; m++) begin
      resid_field[m] <= clearing ? 4'hF : 4'(1 << s10_sub[1:0]);
    end
    dec_sub <= s10_sub;
  end

  // Row as read, for the snapshot
  // The snapshot taps the read-data registers, whose outputs already leave the channel
  // westwards, so it adds no wires at the channel mouth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_valid <= 1'b0;
    end else begin
      st_rd_valid <= stage_valid[2];
    end
  end

  assign st_rd_sub = s2_sub;
  assign st_rd_row = {9'd0, s2_row};

endmodule
