// Input capture and reference history.
// The input rules run one cycle behind the west-edge capture flops. An accepted sample leaves
// as an event in the next phase-1 cycle, waiting in a one-entry buffer when needed, so that its history
// row is read in the phase-0 cycle S that follows and the new sample is written over field
// hptr in S+1. The row read comes back rotated into age order as the window at S+3.
module hn_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sb_valid,
  input  logic         sb_block_start,
  input  logic [5:0]   sb_index,
  input  logic [71:0]  sb_data,
  input  logic [6:0]   block_frames,
  output logic         ready,
  output logic         locked,
  output logic         clearing,
  output logic [7:0]   clear_addr,
  output logic         evt_valid,
  output logic [5:0]   evt_sub,
  output logic [23:0]  evt_ref,
  output logic [23:0]  evt_rx,
  output logic [23:0]  evt_res,
  output logic         evt_first,
  output logic         evt_last,
  output logic         evt_block_start,
  output logic         evt_block_end,
  output logic [3:0]   evt_blk,
  output logic         evt_hist_full,
  output logic         win_valid,
  output logic [5:0]   win_sub,
  output logic [191:0] win_x,
  output logic         cnt_sample,
  output logic         cnt_overrun,
  output logic         cnt_error
);

  // Memory clearing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Slot phase
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (ready) begin
      phase <= !phase;
    end
  end

  // Input registers
  logic        in_valid;
  logic        in_block_start;
  logic [5:0]  in_index;
  logic [71:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_block_start <= sb_block_start;
    in_index <= sb_index;
    in_data <= sb_data;
  end

  // A sample counts only if the port was open in the cycle it was on the port, which is why
  // ready is delayed to line up with the input registers.
  logic port_open;
  logic in_live;
  logic in_previous;

  assign in_live = in_valid && port_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      in_previous <= 1'b0;
    end else begin
      port_open <= ready;
      in_previous <= in_live;
    end
  end

  // Input rules
  // The position flags are kept in flops beside the counters, which keeps the frame compares
  // out of the accept path.
  logic [5:0] expect_sub;
  logic [5:0] frame;
  logic [5:0] frame_last;
  logic       first_frame;
  logic       final_frame;
  logic       start_due;
  logic       expected;
  logic       overrun;
  logic       accept;
  logic       drop;

  // Relock guard
  // A block start relocks only 32 cycles or more after the last accepted sample, so every
  // earlier sample has been written back before its subband can be read again.
  logic [4:0] since_accept;
  logic       relock_ok;

  assign relock_ok = since_accept == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_accept <= 5'd31;
    end else if (accept) begin
      since_accept <= 5'd0;
    end else if (!relock_ok) begin
      since_accept <= since_accept + 5'd1;
    end
  end

  assign expected = (in_index == expect_sub) && (in_block_start == start_due);
  assign overrun = in_live && in_previous;
  assign accept = in_live && !overrun && (locked ? expected : (in_block_start && in_index == 6'd0 && relock_ok));
  assign drop = in_live && !overrun && locked && !expected;

  // Frame, block and history position of the sample
  logic [2:0] hptr;
  logic [3:0] blk;
  logic       blk_started;
  logic       hist_full;
  logic       first_now;
  logic       last_now;
  logic [2:0] hptr_now;
  logic [3:0] blk_now;
  logic       full_now;

  assign first_now = in_block_start || first_frame;
  assign last_now = !in_block_start && final_frame;
  assign hptr_now = (in_index == 6'd0) ? hptr + 3'd1 : hptr;
  assign blk_now = in_block_start ? blk + 4'd1 : blk;
  assign full_now = hist_full || (in_block_start && blk_started && blk == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      expect_sub <= 6'd0;
      frame <= 6'd0;
      frame_last <= 6'd0;
      first_frame <= 1'b1;
      final_frame <= 1'b0;
      start_due <= 1'b0;
      hptr <= 3'd7;
      blk <= 4'd15;
      blk_started <= 1'b0;
      hist_full <= 1'b0;
    end else if (accept) begin
      locked <= 1'b1;
      expect_sub <= in_index + 6'd1;
      start_due <= last_now && (in_index == 6'd63);
      hptr <= hptr_now;
      if (in_block_start) begin
        frame <= 6'd0;
        frame_last <= 6'(block_frames - 7'd1);
        first_frame <= 1'b1;
        final_frame <= block_frames == 7'd1;
        blk <= blk_now;
        blk_started <= 1'b1;
        hist_full <= full_now;
      end else if (in_index == 6'd63) begin
        if (final_frame) begin
          frame <= 6'd0;
          first_frame <= 1'b1;
          final_frame <= frame_last == 6'd0;
        end else begin
          frame <= frame + 6'd1;
          first_frame <= 1'b0;
          final_frame <= frame + 6'd1 == frame_last;
        end
      end
    end else if (drop) begin
      locked <= 1'b0;
    end
  end

  // Accepted sample
  logic        sample_valid;
  logic [71:0] sample_data;
  logic [5:0]  sample_sub;
  logic        sample_first;
  logic        sample_last;
  logic        sample_start;
  logic [3:0]  sample_blk;
  logic        sample_full;
  logic [2:0]  sample_hptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      cnt_overrun <= 1'b0;
      cnt_error <= 1'b0;
    end else begin
      sample_valid <= accept;
      cnt_overrun <= overrun;
      cnt_error <= drop;
    end
  end

  assign cnt_sample = sample_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_data <= in_data;
      sample_sub <= in_index;
      sample_first <= first_now;
      sample_last <= last_now;
      sample_start <= in_block_start;
      sample_blk <= blk_now;
      sample_full <= full_now;
      sample_hptr <= hptr_now;
    end
  end

  // Event
  // A sample accepted in phase 0 leaves at once; one accepted in phase 1 waits a cycle in the
  // sample flops. Sending straight from the input rules keeps the swap latency within 18 cycles.
  logic       waiting;
  logic       direct;
  logic [2:0] evt_hptr;

  assign direct = accept && !phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      evt_valid <= 1'b0;
      evt_first <= 1'b0;
      evt_last <= 1'b0;
      evt_block_start <= 1'b0;
      evt_block_end <= 1'b0;
    end else begin
      waiting <= accept && phase;
      evt_valid <= direct || waiting;
      if (waiting) begin
        evt_first <= sample_first;
        evt_last <= sample_last;
        evt_block_start <= sample_start;
        evt_block_end <= sample_last && (sample_sub == 6'd63);
      end else begin
        evt_first <= direct && first_now;
        evt_last <= direct && last_now;
        evt_block_start <= direct && in_block_start;
        evt_block_end <= direct && last_now && (in_index == 6'd63);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting) begin
      evt_sub <= sample_sub;
      evt_ref <= sample_data[71:48];
      evt_rx <= sample_data[47:24];
      evt_res <= sample_data[23:0];
      evt_blk <= sample_blk;
      evt_hist_full <= sample_full;
      evt_hptr <= sample_hptr;
    end else if (direct) begin
      evt_sub <= in_index;
      evt_ref <= in_data[71:48];
      evt_rx <= in_data[47:24];
      evt_res <= in_data[23:0];
      evt_blk <= blk_now;
      evt_hist_full <= full_now;
      evt_hptr <= hptr_now;
    end
  end

  // History slot
  logic slot_read;
  logic slot_write;
  logic slot_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read <= 1'b0;
      slot_write <= 1'b0;
      slot_row <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      slot_read <= evt_valid;
      slot_write <= slot_read;
      slot_row <= slot_write;
      win_valid <= slot_row;
    end
  end

  // History memory ports
  // Each macro gets its own address, control, sample and field flops. The write data is the new
  // sample repeated over the row, and the mask opens only field hptr.
  logic [2:0]       hist_men;
  logic [2:0]       hist_wen;
  logic [2:0]       hist_ren;
  logic [2:0][5:0]  hist_addr;
  logic [2:0][23:0] hist_sample;
  logic [2:0]       hist_field0;
  logic [5:2]       hist_field1;
  logic [7:5]       hist_field2;
  logic [7:0]       field_next;

  always_comb begin
    field_next = 8'd0;
    field_next[evt_hptr] = 1'b1;
    if (clearing) begin
      field_next = 8'hFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_men <= 3'd0;
      hist_wen <= 3'd0;
      hist_ren <= 3'd0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        hist_men[m] <= clearing || evt_valid || hist_ren[m];
        hist_wen[m] <= clearing || hist_ren[m];
        hist_ren[m] <= evt_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing || evt_valid) begin
      for (int m = 0; m < 3; m++) begin
        hist_addr[m] <= clearing ? clear_addr[5:0] : evt_sub;
        hist_sample[m] <= clearing ? 24'd0 : evt_ref;
      end
      hist_field0 <= field_next[2:0];
      hist_field1 <= field_next[5:2];
      hist_field2 <= field_next[7:5];
    end
  end

  logic [2:0][63:0] hist_din;
  logic [2:0][63:0] hist_bm;
  logic [2:0][63:0] hist_dout;

  for (genvar i = 0; i < 64; i++) begin : g_pin
    assign hist_din[0][i] = hist_sample[0][i % 24];
    assign hist_din[1][i] = hist_sample[1][(64 + i) % 24];
    assign hist_din[2][i] = hist_sample[2][(128 + i) % 24];
    assign hist_bm[0][i] = hist_field0[i / 24];
    assign hist_bm[1][i] = hist_field1[(64 + i) / 24];
    assign hist_bm[2][i] = hist_field2[(128 + i) / 24];
  end

  hn_sram_64x64 u_hist0 (
    .clk(clk),
    .men(hist_men[0]),
    .wen(hist_wen[0]),
    .ren(hist_ren[0]),
    .addr(hist_addr[0]),
    .din(hist_din[0]),
    .bm(hist_bm[0]),
    .dout(hist_dout[0])
  );

  hn_sram_64x64 u_hist1 (
    .clk(clk),
    .men(hist_men[1]),
    .wen(hist_wen[1]),
    .ren(hist_ren[1]),
    .addr(hist_addr[1]),
    .din(hist_din[1]),
    .bm(hist_bm[1]),
    .dout(hist_dout[1])
  );

  hn_sram_64x64 u_hist2 (
    .clk(clk),
    .men(hist_men[2]),
    .wen(hist_wen[2]),
    .ren(hist_ren[2]),
    .addr(hist_addr[2]),
    .din(hist_din[2]),
    .bm(hist_bm[2]),
    .dout(hist_dout[2])
  );

  // Row read
  // DOUT changes only on a read, and the next read of any subband is two cycles later, so these
  // flops load every cycle and still hold the row through S+2 and S+3.
  logic [191:0] row_read;

  always_ff @(posedge clk) begin
    row_read <= hist_dout;
  end

  // Window
  // hptr is held one-hot, so that each window bit is a plain AND-OR of its eight candidates.
  logic [23:0]  window_new;
  logic [7:0]   window_select;
  logic [5:0]   window_sub;
  logic [191:0] window;

  always_ff @(posedge clk) begin
    if (slot_read) begin
      window_new <= evt_ref;
      window_select <= 8'd1 << evt_hptr;
      window_sub <= evt_sub;
    end
  end

  always_comb begin
    window = {168'd0, window_new};
    for (int k = 1; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        window[24 * k +: 24] = window[24 * k +: 24] | ({24{window_select[j]}} & row_read[24 * ((j + 8 - k) % 8) +: 24]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_row) begin
      win_x <= window;
      win_sub <= window_sub;
    end
  end

endmodule
