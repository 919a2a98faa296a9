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

  import hn_pkg::*;

  // Clock trees
  logic clk_line_tree;
  logic clk_ring_tree;

  hn_clock_mux u_clk_line_mux (
    .clk_func(clk_line),
    .clk_test(clk_scan),
    .sel(test_mode),
    .clk_out(clk_line_tree)
  );

  hn_clock_mux u_clk_ring_mux (
    .clk_func(clk_ring),
    .clk_test(clk_scan),
    .sel(test_mode),
    .clk_out(clk_ring_tree)
  );

  // Resets
  logic line_rst_n;
  logic ring_rst_n;

  hn_reset_sync u_rst_line_sync (
    .clk(clk_line_tree),
    .rst_in_n(rst_line_n),
    .test_mode(test_mode),
    .rst_out_n(line_rst_n)
  );

  hn_reset_sync u_rst_ring_sync (
    .clk(clk_ring_tree),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  // Configuration
  logic       adapt_en;
  logic [6:0] block_frames;
  logic [3:0] margin;
  logic [3:0] swap_blocks;
  logic [1:0] jump_shift;
  logic [9:0] corr_thresh;
  logic [3:0] step_fast;
  logic [3:0] step_slow;

  // Input capture
  logic         ready;
  logic         locked;
  logic         clearing;
  logic [7:0]   clear_addr;
  logic         evt_valid;
  logic [5:0]   evt_sub;
  logic [23:0]  evt_ref;
  logic [23:0]  evt_rx;
  logic [23:0]  evt_res;
  logic         evt_first;
  logic         evt_last;
  logic         evt_block_start;
  logic         evt_block_end;
  logic [3:0]   evt_blk;
  logic         evt_hist_full;
  logic         win_valid;
  logic [5:0]   win_sub;
  logic [191:0] win_x;
  logic         cnt_sample;
  logic         cnt_overrun;
  logic         cnt_error;

  hn_capture u_capture (
    .clk(clk_line_tree),
    .rst_n(line_rst_n),
    .sb_valid(sb_valid),
    .sb_block_start(sb_block_start),
    .sb_index(sb_index),
    .sb_data(sb_data),
    .block_frames(block_frames),
    .ready(ready),
    .locked(locked),
    .clearing(clearing),
    .clear_addr(clear_addr),
    .evt_valid(evt_valid),
    .evt_sub(evt_sub),
    .evt_ref(evt_ref),
    .evt_rx(evt_rx),
    .evt_res(evt_res),
    .evt_first(evt_first),
    .evt_last(evt_last),
    .evt_block_start(evt_block_start),
    .evt_block_end(evt_block_end),
    .evt_blk(evt_blk),
    .evt_hist_full(evt_hist_full),
    .win_valid(win_valid),
    .win_sub(win_sub),
    .win_x(win_x),
    .cnt_sample(cnt_sample),
    .cnt_overrun(cnt_overrun),
    .cnt_error(cnt_error)
  );

  // Shadow filter array
  logic                  sh_valid;
  logic [5:0]            sh_sub;
  logic [23:0]           sh_res;
  logic                  wb_valid;
  logic [5:0]            wb_sub;
  logic [TAPS_ROW_W-1:0] wb_row;

  // Statistics and decisions
  logic         dec_valid;
  logic [5:0]   dec_sub;
  logic         dec_retrain;
  logic         dec_decay;
  logic         dec_mark;
  logic         dec_cancel;
  logic [3:0]   dec_step_fast;
  logic [3:0]   dec_step_slow;
  logic         cnt_retrain;
  logic         st_rd_valid;
  logic [5:0]   st_rd_sub;
  logic [255:0] st_rd_row;

  hn_shadow u_shadow (
    .clk(clk_line_tree),
    .rst_n(line_rst_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_addr(clear_addr),
    .adapt_en(adapt_en),
    .evt_valid(evt_valid),
    .evt_sub(evt_sub),
    .evt_ref(evt_ref),
    .evt_rx(evt_rx),
    .win_valid(win_valid),
    .win_x(win_x),
    .dec_valid(dec_valid),
    .dec_retrain(dec_retrain),
    .dec_decay(dec_decay),
    .dec_step_fast(dec_step_fast),
    .dec_step_slow(dec_step_slow),
    .sh_valid(sh_valid),
    .sh_sub(sh_sub),
    .sh_res(sh_res),
    .wb_valid(wb_valid),
    .wb_sub(wb_sub),
    .wb_row(wb_row)
  );

  hn_stats u_stats (
    .clk(clk_line_tree),
    .rst_n(line_rst_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_addr(clear_addr),
    .evt_valid(evt_valid),
    .evt_sub(evt_sub),
    .evt_ref(evt_ref),
    .evt_rx(evt_rx),
    .evt_res(evt_res),
    .evt_first(evt_first),
    .evt_last(evt_last),
    .evt_block_start(evt_block_start),
    .evt_blk(evt_blk),
    .evt_hist_full(evt_hist_full),
    .win_valid(win_valid),
    .win_x(win_x),
    .sh_valid(sh_valid),
    .sh_res(sh_res),
    .margin(margin),
    .swap_blocks(swap_blocks),
    .jump_shift(jump_shift),
    .corr_thresh(corr_thresh),
    .step_fast(step_fast),
    .step_slow(step_slow),
    .dec_valid(dec_valid),
    .dec_sub(dec_sub),
    .dec_retrain(dec_retrain),
    .dec_decay(dec_decay),
    .dec_mark(dec_mark),
    .dec_cancel(dec_cancel),
    .dec_step_fast(dec_step_fast),
    .dec_step_slow(dec_step_slow),
    .cnt_retrain(cnt_retrain),
    .st_rd_valid(st_rd_valid),
    .st_rd_sub(st_rd_sub),
    .st_rd_row(st_rd_row)
  );

  // Swap engine
  logic swap_busy;
  logic row_done;

  hn_swap u_swap (
    .clk(clk_line_tree),
    .rst_n(line_rst_n),
    .clearing(clearing),
    .locked(locked),
    .evt_valid(evt_valid),
    .evt_sub(evt_sub),
    .evt_last(evt_last),
    .evt_block_end(evt_block_end),
    .dec_valid(dec_valid),
    .dec_sub(dec_sub),
    .dec_mark(dec_mark),
    .dec_cancel(dec_cancel),
    .wb_valid(wb_valid),
    .wb_sub(wb_sub),
    .wb_row(wb_row),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .coef_cmd(coef_cmd),
    .busy(swap_busy),
    .row_done(row_done)
  );

  // Register ring
  logic        ring_up;
  logic        line_up;
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [7:0]  ack_status;
  logic [31:0] ack_rdata;

  hn_regs u_regs (
    .clk(clk_line_tree),
    .rst_n(line_rst_n),
    .ring_up(ring_up),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_status(ack_status),
    .ack_rdata(ack_rdata),
    .line_up(line_up),
    .ready(ready),
    .locked(locked),
    .swap_busy(swap_busy),
    .cnt_sample(cnt_sample),
    .cnt_error(cnt_error),
    .cnt_overrun(cnt_overrun),
    .cnt_row(row_done),
    .cnt_retrain(cnt_retrain),
    .st_rd_valid(st_rd_valid),
    .st_rd_sub(st_rd_sub),
    .st_rd_row(st_rd_row),
    .adapt_en(adapt_en),
    .block_frames(block_frames),
    .margin(margin),
    .swap_blocks(swap_blocks),
    .jump_shift(jump_shift),
    .corr_thresh(corr_thresh),
    .step_fast(step_fast),
    .step_slow(step_slow)
  );

  hn_ring_node u_ring_node (
    .clk(clk_ring_tree),
    .rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .ring_up(ring_up),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .line_up(line_up),
    .ack_toggle(ack_toggle),
    .ack_status(ack_status),
    .ack_rdata(ack_rdata)
  );

  // Open ends
  // The scan chains are stitched in the layout, so scan_in has no load in the RTL.
  logic unused;

  assign unused = ^{scan_in, win_sub, sh_sub};
  assign scan_out = '0;

endmodule
