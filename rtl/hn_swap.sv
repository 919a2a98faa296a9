// Swap engine. A decision marks a subband in a 64-bit mask, and the marked row is taken
// from the coefficient write-back into a two-row buffer when a slot is free. Rows leave on
// the coefficient port in the order taken, one tap a beat, and none starts while a block's
// last frame passes. A cancel clears the mark and drops a buffered row that has not started.
module hn_swap (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clearing,
  input  logic                          locked,

  // Accepted samples
  input  logic                          evt_valid,
  input  logic [5:0]                    evt_sub,
  input  logic                          evt_last,
  input  logic                          evt_block_end,

  // Decisions
  input  logic                          dec_valid,
  input  logic [5:0]                    dec_sub,
  input  logic                          dec_mark,
  input  logic                          dec_cancel,

  // Coefficient write-back
  input  logic                          wb_valid,
  input  logic [5:0]                    wb_sub,
  input  logic [hn_pkg::TAPS_ROW_W-1:0] wb_row,

  // Coefficient port
  output logic                          coef_valid,
  input  logic                          coef_ready,
  output logic [8:0]                    coef_addr,
  output logic [63:0]                   coef_data,
  output logic [15:0]                   coef_cmd,

  // Status
  output logic                          busy,
  output logic                          row_done
);

  import hn_pkg::*;

  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);
  localparam logic [3:0] KIND_BEAT = 4'd1;

  typedef logic [TAPS-1:0][TAP_W-1:0] row_t;

  // Marks and buffer
  logic [63:0] mask;
  logic [1:0]  slot_valid;
  logic [5:0]  slot_sub [2];
  logic [7:0]  slot_seq [2];
  row_t        slot_row [2];
  logic        head;
  logic        sending;
  logic [2:0]  tap_next;
  logic        hold;
  logic [7:0]  seq;
  logic        seq_open;

  // Decisions
  logic mark_in;
  logic cancel_in;

  assign mark_in = dec_valid && dec_mark && !dec_cancel;
  assign cancel_in = dec_valid && dec_cancel;

  // Hold over a block's last frame
  logic last_frame_start;
  logic last_frame_end;
  logic hold_now;

  assign last_frame_start = evt_valid && evt_last && (evt_sub == 6'd0);
  assign last_frame_end = evt_valid && evt_block_end;
  assign hold_now = (hold && locked) || last_frame_start;

  // Capture from the write-back
  // Room is judged on the buffer as it stands at the start of the cycle, so that
  // coef_ready stays out of the wide row enables.
  logic       room;
  logic       capture;
  logic       capture_slot;
  logic [1:0] cancel_hit;

  assign room = !(slot_valid[0] && slot_valid[1]);
  assign capture = wb_valid && mask[wb_sub] && room && !(cancel_in && dec_sub == wb_sub);
  assign capture_slot = slot_valid[head] ? !head : head;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      cancel_hit[i] = cancel_in && slot_valid[i] && (slot_sub[i] == dec_sub)
                      && !(sending && head == 1'(i));
    end
  end

  // Next beat
  // A row taken while the buffer is empty and the port is free goes straight to the
  // port registers, which keeps the first beat at S+14.
  logic             advance;
  logic             beat_go;
  logic             beat_start;
  logic             beat_direct;
  logic [2:0]       beat_tap;
  logic [5:0]       beat_sub;
  logic [7:0]       beat_seq;
  row_t             beat_row;
  logic [TAP_W-1:0] beat_value;
  logic             beat_last;
  logic             swap_last;
  logic             load_last;

  assign advance = !coef_valid || coef_ready;
  assign beat_start = !sending && slot_valid[head] && !cancel_hit[head] && !hold_now;
  assign beat_direct = !sending && !slot_valid[head] && capture && !hold_now;
  assign beat_go = sending || beat_start || beat_direct;

  assign beat_tap = sending ? tap_next : 3'd0;
  assign beat_row = beat_direct ? row_t'(wb_row) : slot_row[head];
  assign beat_sub = beat_direct ? wb_sub : slot_sub[head];
  assign beat_seq = beat_direct ? seq : slot_seq[head];
  assign beat_value = beat_row[beat_tap];
  assign beat_last = (beat_tap == LAST_TAP);
  assign swap_last = beat_last && !slot_valid[!head] && (mask == '0) && !mark_in;
  assign load_last = advance && sending && (tap_next == LAST_TAP);

  // Port registers
  // The fields are zero between beats, so an idle port does not toggle. coef_ready arrives
  // late, so it only enables these registers; a clock gate would see it against an earlier
  // clock than the registers' own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_addr <= '0;
      coef_data <= '0;
      coef_cmd <= '0;
    end else if (clearing) begin
      coef_valid <= 1'b0;
      coef_addr <= '0;
      coef_data <= '0;
      coef_cmd <= '0;
    end else if (advance) begin
      coef_valid <= beat_go;
      coef_addr <= beat_go ? {beat_sub, beat_tap} : '0;
      coef_data[63:32] <= beat_go ? 32'(signed'(beat_value[COEF_W-1:0])) : '0;
      coef_data[31:0] <= beat_go ? 32'(signed'(beat_value[TAP_W-1:COEF_W])) : '0;
      coef_cmd <= beat_go ? {beat_seq, 1'b0, swap_last, beat_last, !sending, KIND_BEAT} : '0;
    end
  end

  // Buffer slots
  logic [1:0] slot_keep;
  logic [1:0] slot_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_keep[i] = slot_valid[i] && !cancel_hit[i] && !(load_last && head == 1'(i));
      slot_next[i] = slot_keep[i] || (capture && capture_slot == 1'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head <= 1'b0;
      sending <= 1'b0;
      tap_next <= '0;
    end else if (clearing) begin
      slot_valid <= '0;
      head <= 1'b0;
      sending <= 1'b0;
      tap_next <= '0;
    end else begin
      slot_valid <= slot_next;
      if (!slot_next[head] && slot_next[!head]) begin
        head <= !head;
      end
      if (advance) begin
        if (sending) begin
          sending <= (tap_next != LAST_TAP);
          tap_next <= tap_next + 3'd1;
        end else if (beat_start || beat_direct) begin
          sending <= 1'b1;
          tap_next <= 3'd1;
        end
      end
    end
  end

  // Slot contents, qualified by slot_valid
  // The free slot loads every write-back, and only slot_valid waits for the mark, which
  // keeps the mask lookup out of the enables of the wide row registers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (wb_valid && room && capture_slot == 1'(i)) begin
        slot_sub[i] <= wb_sub;
        slot_seq[i] <= seq;
        slot_row[i] <= row_t'(wb_row);
      end
    end
  end

  // Mark mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (clearing) begin
      mask <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (cancel_in && dec_sub == 6'(s)) begin
          mask[s] <= 1'b0;
        end else if (mark_in && dec_sub == 6'(s)) begin
          mask[s] <= 1'b1;
        end else if (capture && wb_sub == 6'(s)) begin
          mask[s] <= 1'b0;
        end
      end
    end
  end

  // Hold and sequence number
  // seq_open records that this block end has already counted its first mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      seq <= '0;
      seq_open <= 1'b0;
    end else if (clearing) begin
      hold <= 1'b0;
      seq <= '0;
      seq_open <= 1'b0;
    end else begin
      if (!locked || last_frame_end) begin
        hold <= 1'b0;
      end else if (last_frame_start) begin
        hold <= 1'b1;
      end
      if (mark_in && !seq_open) begin
        seq <= seq + 8'd1;
      end
      if (mark_in) begin
        seq_open <= 1'b1;
      end else if (last_frame_start) begin
        seq_open <= 1'b0;
      end
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row_done <= 1'b0;
    end else if (clearing) begin
      busy <= 1'b0;
      row_done <= 1'b0;
    end else begin
      busy <= (slot_valid != '0) || (mask != '0) || coef_valid;
      row_done <= coef_valid && coef_ready && coef_cmd[5];
    end
  end

endmodule
