// Register file on clk_line, reached from the ring node through a toggle handshake.
// A new request toggle is taken one cycle after it arrives, when its held payload is
// copied in, and executed the cycle after, which also returns the status, the read data
// and the acknowledge toggle. Until memory clearing ends every request is answered not
// ready and changes nothing. The file also counts events, keeps the statistics snapshot
// and drives the configuration of the other units.
module hn_regs (
  input  logic         clk,
  input  logic         rst_n,

  // Ring crossing
  input  logic         ring_up,
  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack_toggle,
  output logic [7:0]   ack_status,
  output logic [31:0]  ack_rdata,
  output logic         line_up,

  // Status and event pulses
  input  logic         ready,
  input  logic         locked,
  input  logic         swap_busy,
  input  logic         cnt_sample,
  input  logic         cnt_error,
  input  logic         cnt_overrun,
  input  logic         cnt_row,
  input  logic         cnt_retrain,

  // Statistics write-back
  input  logic         st_rd_valid,
  input  logic [5:0]   st_rd_sub,
  input  logic [255:0] st_rd_row,

  // Configuration
  output logic         adapt_en,
  output logic [6:0]   block_frames,
  output logic [3:0]   margin,
  output logic [3:0]   swap_blocks,
  output logic [1:0]   jump_shift,
  output logic [9:0]   corr_thresh,
  output logic [3:0]   step_fast,
  output logic [3:0]   step_slow
);

  localparam logic [31:0] ID_VALUE = 32'h484E_0001;
  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_NOT_READY = 8'h01;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;

  // Crossing
  // The ring reset copy takes two stages and the request toggle three, so a ring reset
  // is seen here no later than the toggle change it causes.
  logic ring_seen;
  logic req_sync;
  logic req_late;
  logic req_seen;
  logic blocked;
  logic take;

  hn_sync u_ring_up_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_up),
    .q(ring_seen)
  );

  hn_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_late <= 1'b0;
    end else begin
      req_late <= req_sync;
    end
  end

  assign blocked = !ring_seen;
  assign take = (req_late != req_seen) && !blocked;

  // Line side up
  // line_up rises 64 cycles after the line reset, so even the shortest reset stays low
  // long enough for clk_ring to see it, and any stale toggle left by the reset has been
  // answered (not ready, while clearing) before the ring side sends again.
  logic [5:0] settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      line_up <= 1'b0;
    end else if (!line_up) begin
      settle_count <= settle_count + 6'd1;
      line_up <= (settle_count == 6'h3F);
    end
  end

  // Taken request
  logic        exec;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [9:0]  cmd_low;
  logic [9:0]  cmd_thresh;

  // Bits 31:26 and 15:10 carry no field in any register.
  logic unused;

  assign unused = ^{req_wdata[31:26], req_wdata[15:10]};

  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_low <= req_wdata[9:0];
      cmd_thresh <= req_wdata[25:16];
    end
  end

  // Address decode
  logic       sel_id;
  logic       sel_ctrl;
  logic       sel_block_frames;
  logic       sel_decide;
  logic       sel_step;
  logic       sel_status;
  logic       sel_samples;
  logic       sel_errors;
  logic       sel_overruns;
  logic       sel_rows;
  logic       sel_retrains;
  logic       sel_snap_ctrl;
  logic       sel_snap_data;
  logic [2:0] snap_word;
  logic       known;
  logic       writable;
  logic       do_write;

  assign sel_id = (cmd_addr == 16'h0000);
  assign sel_ctrl = (cmd_addr == 16'h0004);
  assign sel_block_frames = (cmd_addr == 16'h0008);
  assign sel_decide = (cmd_addr == 16'h000C);
  assign sel_step = (cmd_addr == 16'h0010);
  assign sel_status = (cmd_addr == 16'h0014);
  assign sel_samples = (cmd_addr == 16'h0018);
  assign sel_errors = (cmd_addr == 16'h001C);
  assign sel_overruns = (cmd_addr == 16'h0020);
  assign sel_rows = (cmd_addr == 16'h0024);
  assign sel_retrains = (cmd_addr == 16'h0028);
  assign sel_snap_ctrl = (cmd_addr == 16'h0040);
  assign sel_snap_data = (cmd_addr[15:5] == 11'h003) && (cmd_addr[1:0] == 2'b00);
  assign snap_word = cmd_addr[4:2];

  assign writable = sel_ctrl || sel_block_frames || sel_decide || sel_step || sel_snap_ctrl;
  assign known = writable || sel_id || sel_status || sel_samples || sel_errors || sel_overruns
                 || sel_rows || sel_retrains || sel_snap_data;
  assign do_write = exec && cmd_write && writable && ready;

  // Configuration registers
  logic [6:0] frames_written;
  logic [6:0] frames_clamped;

  assign frames_written = cmd_low[6:0];
  assign frames_clamped = (frames_written < 7'd4) ? 7'd4 :
                          (frames_written > 7'd64) ? 7'd64 : frames_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en <= 1'b1;
      block_frames <= 7'd16;
      margin <= 4'd2;
      swap_blocks <= 4'd4;
      jump_shift <= 2'd2;
      corr_thresh <= 10'd192;
      step_fast <= 4'd1;
      step_slow <= 4'd6;
    end else if (do_write) begin
      if (sel_ctrl) begin
        adapt_en <= cmd_low[0];
      end
      if (sel_block_frames) begin
        block_frames <= frames_clamped;
      end
      if (sel_decide) begin
        margin <= cmd_low[3:0];
        swap_blocks <= cmd_low[7:4];
        jump_shift <= cmd_low[9:8];
        corr_thresh <= cmd_thresh;
      end
      if (sel_step) begin
        step_fast <= cmd_low[3:0];
        step_slow <= cmd_low[7:4];
      end
    end
  end

  // Counters
  // They also stay clear while the memories are cleared, whatever the pulses do.
  logic [31:0] samples;
  logic        samples_low_full;
  logic [15:0] errors;
  logic [15:0] overruns;
  logic [15:0] rows;
  logic [15:0] retrains;

  // The pulses are registered first, so the counters' carry chains start at a register.
  logic sample_event;
  logic error_event;
  logic overrun_event;
  logic row_event;
  logic retrain_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_event <= 1'b0;
      error_event <= 1'b0;
      overrun_event <= 1'b0;
      row_event <= 1'b0;
      retrain_event <= 1'b0;
    end else begin
      sample_event <= cnt_sample;
      error_event <= cnt_error;
      overrun_event <= cnt_overrun;
      row_event <= cnt_row;
      retrain_event <= cnt_retrain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
      samples_low_full <= 1'b0;
      errors <= '0;
      overruns <= '0;
      rows <= '0;
      retrains <= '0;
    end else if (!ready) begin
      samples <= '0;
      samples_low_full <= 1'b0;
      errors <= '0;
      overruns <= '0;
      rows <= '0;
      retrains <= '0;
    end else begin
      // SAMPLES counts in two halves. The carry into the upper half is known a cycle
      // ahead, so each half is a 16-bit incrementer.
      if (sample_event) begin
        samples[15:0] <= samples[15:0] + 16'd1;
        samples_low_full <= (samples[15:0] == 16'hFFFE);
        if (samples_low_full) begin
          samples[31:16] <= samples[31:16] + 16'd1;
        end
      end
      if (error_event && errors != 16'hFFFF) begin
        errors <= errors + 16'd1;
      end
      if (overrun_event && overruns != 16'hFFFF) begin
        overruns <= overruns + 16'd1;
      end
      if (row_event && rows != 16'hFFFF) begin
        rows <= rows + 16'd1;
      end
      if (retrain_event && retrains != 16'hFFFF) begin
        retrains <= retrains + 16'd1;
      end
    end
  end

  // Statistics snapshot
  // A SNAP_CTRL write restarts the request, even in the cycle of a matching write-back.
  logic [5:0]       snap_sub;
  logic             snap_wait;
  logic             snap_valid;
  logic [7:0][31:0] snap_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_sub <= '0;
      snap_wait <= 1'b0;
      snap_valid <= 1'b0;
      snap_data <= '0;
    end else if (do_write && sel_snap_ctrl) begin
      snap_sub <= cmd_low[5:0];
      snap_wait <= 1'b1;
      snap_valid <= 1'b0;
    end else if (snap_wait && st_rd_valid && st_rd_sub == snap_sub) begin
      snap_wait <= 1'b0;
      snap_valid <= 1'b1;
      snap_data <= st_rd_row;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_ctrl) begin
      read_value[0] = adapt_en;
    end
    if (sel_block_frames) begin
      read_value[6:0] = block_frames;
    end
    if (sel_decide) begin
      read_value[3:0] = margin;
      read_value[7:4] = swap_blocks;
      read_value[9:8] = jump_shift;
      read_value[25:16] = corr_thresh;
    end
    if (sel_step) begin
      read_value[3:0] = step_fast;
      read_value[7:4] = step_slow;
    end
    if (sel_status) begin
      read_value[2:0] = {swap_busy, locked, ready};
    end
    if (sel_samples) begin
      read_value = samples;
    end
    if (sel_errors) begin
      read_value[15:0] = errors;
    end
    if (sel_overruns) begin
      read_value[15:0] = overruns;
    end
    if (sel_rows) begin
      read_value[15:0] = rows;
    end
    if (sel_retrains) begin
      read_value[15:0] = retrains;
    end
    if (sel_snap_ctrl) begin
      read_value[31] = snap_valid;
      read_value[5:0] = snap_sub;
    end
    if (sel_snap_data) begin
      read_value = snap_data[snap_word];
    end
  end

  // Response
  // While the ring side is in reset the toggles follow the request toggle, so neither
  // side sees a stale edge after release. A request already taken still executes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      exec <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      exec <= take;
      if (blocked) begin
        req_seen <= req_late;
        ack_toggle <= req_late;
      end else begin
        if (take) begin
          req_seen <= req_late;
        end
        if (exec) begin
          ack_toggle <= req_seen;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      if (!ready) begin
        ack_status <= STATUS_NOT_READY;
      end else if (known && (writable || !cmd_write)) begin
        ack_status <= STATUS_DONE;
      end else begin
        ack_status <= STATUS_BAD_ADDRESS;
      end
      ack_rdata <= read_value;
    end
  end

endmodule
