// Decision and retraining controller.
// At each block-end sample it tests the shadow against the active filter, counts consecutive
// wins, marks or cancels the subband and decides on a retrain from an energy jump or a
// correlation rise. It runs in the statistics pipeline on the gated clocks of hn_stats, and
// its result leaves at S+11 together with the statistics row.
module hn_decide (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         event_clock,
  input  logic [10:2]  load_clock,
  input  logic         write_valid,
  input  logic         evt_valid,
  input  logic         evt_last,
  input  logic         evt_block_start,
  input  logic         evt_hist_full,
  input  logic [3:0]   margin,
  input  logic [3:0]   swap_blocks,
  input  logic [1:0]   jump_shift,
  input  logic [9:0]   corr_thresh,
  input  logic [3:0]   step_fast,
  input  logic [3:0]   step_slow,
  input  logic [16:0]  hist_mean,
  input  logic [3:0]   win_count,
  input  logic         corr_high,
  input  logic [15:0]  block_active,
  input  logic [79:0]  corr,
  input  logic [19:0]  sum_active,
  input  logic [19:0]  sum_shadow,
  output logic [3:0]   win_count_next,
  output logic         corr_high_next,
  output logic         dec_valid,
  output logic         dec_retrain,
  output logic         dec_decay,
  output logic         dec_mark,
  output logic         dec_cancel,
  output logic [3:0]   dec_step_fast,
  output logic [3:0]   dec_step_slow,
  output logic         cnt_retrain
);

  // Settings copy of the current block
  logic [3:0] copy_margin;
  logic [3:0] copy_swap;
  logic [1:0] copy_jump;
  logic [9:0] copy_thresh;
  logic [3:0] copy_fast;
  logic [3:0] copy_slow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_margin <= 4'd0;
      copy_swap <= 4'd0;
      copy_jump <= 2'd0;
      copy_thresh <= 10'd0;
      copy_fast <= 4'd0;
      copy_slow <= 4'd0;
    end else if (evt_valid && evt_block_start) begin
      copy_margin <= margin;
      copy_swap <= swap_blocks;
      copy_jump <= jump_shift;
      copy_thresh <= corr_thresh;
      copy_fast <= step_fast;
      copy_slow <= step_slow;
    end
  end

  // Sample flags and settings
  // Each sample carries its own settings down to the stage that uses them, because a block
  // start, a dropped sample and another block start can put three blocks in flight at once. A
  // block start is never a block-end sample, so only its step limits need the new values.
  logic       d0_last;
  logic       d0_full;
  logic [3:0] d0_margin;
  logic [3:0] d0_swap;
  logic [1:0] d0_jump;
  logic [9:0] d0_thresh;
  logic [3:0] d0_fast;
  logic [3:0] d0_slow;

  always_ff @(posedge event_clock) begin
    d0_last <= evt_last;
    d0_full <= evt_hist_full;
    d0_margin <= copy_margin;
    d0_swap <= copy_swap;
    d0_jump <= copy_jump;
    d0_thresh <= copy_thresh;
    d0_fast <= evt_block_start ? step_fast : copy_fast;
    d0_slow <= evt_block_start ? step_slow : copy_slow;
  end

  logic       d2_last;
  logic       d2_full;
  logic [3:0] d2_margin;
  logic [3:0] d2_swap;
  logic [1:0] d2_jump;
  logic [9:0] d2_thresh;
  logic [3:0] d2_fast;
  logic [3:0] d2_slow;

  always_ff @(posedge load_clock[2]) begin
    d2_last <= d0_last;
    d2_full <= d0_full;
    d2_margin <= d0_margin;
    d2_swap <= d0_swap;
    d2_jump <= d0_jump;
    d2_thresh <= d0_thresh;
    d2_fast <= d0_fast;
    d2_slow <= d0_slow;
  end

  logic       d4_last;
  logic       d4_full;
  logic [3:0] d4_margin;
  logic [3:0] d4_swap;
  logic [9:0] d4_thresh;
  logic [3:0] d4_fast;
  logic [3:0] d4_slow;

  always_ff @(posedge load_clock[4]) begin
    d4_last <= d2_last;
    d4_full <= d2_full;
    d4_margin <= d2_margin;
    d4_swap <= d2_swap;
    d4_thresh <= d2_thresh;
    d4_fast <= d2_fast;
    d4_slow <= d2_slow;
  end

  logic       d6_last;
  logic [3:0] d6_margin;
  logic [3:0] d6_swap;
  logic [3:0] d6_fast;
  logic [3:0] d6_slow;

  always_ff @(posedge load_clock[6]) begin
    d6_last <= d4_last;
    d6_margin <= d4_margin;
    d6_swap <= d4_swap;
    d6_fast <= d4_fast;
    d6_slow <= d4_slow;
  end

  logic       d8_last;
  logic [3:0] d8_margin;
  logic [3:0] d8_fast;
  logic [3:0] d8_slow;

  always_ff @(posedge load_clock[8]) begin
    d8_last <= d6_last;
    d8_margin <= d6_margin;
    d8_fast <= d6_fast;
    d8_slow <= d6_slow;
  end

  logic       d10_last;
  logic [3:0] d10_margin;
  logic [3:0] d10_fast;
  logic [3:0] d10_slow;

  always_ff @(posedge load_clock[10]) begin
    d10_last <= d8_last;
    d10_margin <= d8_margin;
    d10_fast <= d8_fast;
    d10_slow <= d8_slow;
  end

  // Jump threshold, old counters
  logic [19:0] d3_mean_shifted;
  logic [3:0]  d3_win_count;
  logic        d3_corr_high;

  always_ff @(posedge load_clock[3]) begin
    d3_mean_shifted <= 20'(hist_mean) << d2_jump;
    d3_win_count <= win_count;
    d3_corr_high <= corr_high;
  end

  // Jump and correlation comparisons
  logic       d5_jump;
  logic [7:0] d5_over;
  logic [3:0] d5_win_count;
  logic       d5_corr_high;
  logic [7:0] over;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic signed [10:0] value;
      logic signed [10:0] limit;
      value = {corr[10 * l + 9], corr[10 * l +: 10]};
      limit = {1'b0, d4_thresh};
      over[l] = (value >= limit) || (value <= -limit);
    end
  end

  always_ff @(posedge load_clock[5]) begin
    d5_jump <= d4_full && ({4'd0, block_active} > d3_mean_shifted);
    d5_over <= over;
    d5_win_count <= d3_win_count;
    d5_corr_high <= d3_corr_high;
  end

  // Retrain
  logic        d6_retrain;
  logic        d6_corr_high;
  logic        high;

  assign high = |d5_over;

  always_ff @(posedge load_clock[6]) begin
    d6_retrain <= d4_last && (d5_jump || (high && !d5_corr_high));
    d6_corr_high <= d4_last ? high : d5_corr_high;
  end

  // Win count ahead of the win test
  // The count is compared at or above the limit, so that a smaller SWAP_BLOCKS written while a
  // count is running still marks.
  logic [4:0] count_next;
  logic [3:0] swap_limit;
  logic [3:0] d7_count_next;
  logic       d7_reach;
  logic       d7_retrain;
  logic       d7_corr_high;
  logic [3:0] d7_win_count;

  assign count_next = 5'(d5_win_count) + 5'd1;
  assign swap_limit = (d6_swap == 4'd0) ? 4'd1 : d6_swap;

  always_ff @(posedge load_clock[7]) begin
    d7_count_next <= count_next[3:0];
    d7_reach <= count_next >= 5'(swap_limit);
    d7_retrain <= d6_retrain;
    d7_corr_high <= d6_corr_high;
    d7_win_count <= d5_win_count;
  end

  logic [3:0] d9_count_next;
  logic       d9_reach;
  logic       d9_retrain;
  logic       d9_corr_high;
  logic [3:0] d9_win_count;

  always_ff @(posedge load_clock[9]) begin
    d9_count_next <= d7_count_next;
    d9_reach <= d7_reach;
    d9_retrain <= d7_retrain;
    d9_corr_high <= d7_corr_high;
    d9_win_count <= d7_win_count;
  end

  // Win test and decision
  // The margin product and the comparison form one signed sum whose sign is the result, so the
  // test fits the single cycle between the new shadow sum and the write-back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] balance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               win;

  assign balance = 27'({1'b1, d10_margin} * sum_shadow) - 27'({sum_active, 4'd0});
  assign win = balance[26];

  always_comb begin
    win_count_next = d9_win_count;
    if (d10_last) begin
      if (d9_retrain || !win || d9_reach) begin
        win_count_next = 4'd0;
      end else begin
        win_count_next = d9_count_next;
      end
    end
  end

  assign corr_high_next = d9_corr_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_retrain <= 1'b0;
      dec_decay <= 1'b0;
      dec_mark <= 1'b0;
      dec_cancel <= 1'b0;
      dec_step_fast <= 4'd0;
      dec_step_slow <= 4'd0;
    end else begin
      dec_valid <= write_valid;
      dec_retrain <= write_valid && d10_last && d9_retrain;
      dec_decay <= write_valid && d10_last && !d9_retrain;
      dec_mark <= write_valid && d10_last && !d9_retrain && win && d9_reach;
      dec_cancel <= write_valid && d10_last && (d9_retrain || !win);
      if (write_valid) begin
        dec_step_fast <= d10_fast;
        dec_step_slow <= d10_slow;
      end
    end
  end

  assign cnt_retrain = dec_retrain;

endmodule
