// Self-checking top-level testbench of hearnet
`timescale 1ns/1ps

module hearnet_tb;

  // Sizes that follow the design. TAPS must match hn_pkg, which takes the same define; the package
  // is not imported because the netlist runs have none.
`ifdef HN_TAPS
  localparam int TAPS = `HN_TAPS;
`else
  localparam int TAPS = 8;
`endif
  localparam int SUBBANDS = 64;
  localparam int CLEAR_CYCLES = 256;
  localparam int SWAP_LATENCY_MAX = 18;
  localparam int RING_LATENCY = 16;

  // A decision reaches the swap engine within the 18 cycles that a mark needs to reach the port.
  // Rows first offered later than this after a cancel must come from a newer mark.
  localparam int CANCEL_LATENCY = 19;

  // A marked row is surely in the swap buffer this long after its sample was on the port.
  localparam int BUFFERED_AFTER = 24;

  // The input stage needs a few cycles before a sample is seen inside (three or four, plus the slot).
  localparam int HOLD_SLACK = 5;

  // Case storage
  localparam int STIM_MAX = 1 << 17;
  localparam int ROWS_MAX = 1 << 16;
  localparam int STATS_MAX = 1 << 17;
  localparam int MARKS_MAX = 4096;
  localparam int LIST_MAX = 1024;

  // Register map
  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_CTRL = 16'h0004;
  localparam bit [15:0] A_BLOCK_FRAMES = 16'h0008;
  localparam bit [15:0] A_DECIDE = 16'h000C;
  localparam bit [15:0] A_STEP = 16'h0010;
  localparam bit [15:0] A_STATUS = 16'h0014;
  localparam bit [15:0] A_SAMPLES = 16'h0018;
  localparam bit [15:0] A_INPUT_ERRORS = 16'h001C;
  localparam bit [15:0] A_OVERRUNS = 16'h0020;
  localparam bit [15:0] A_ROWS_SENT = 16'h0024;
  localparam bit [15:0] A_RETRAINS = 16'h0028;
  localparam bit [15:0] A_SNAP_CTRL = 16'h0040;
  localparam bit [15:0] A_SNAP_DATA = 16'h0060;

  localparam bit [31:0] ID_VALUE = 32'h484E_0001;
  localparam bit [31:0] DECIDE_RESET = 32'h00C0_0242;
  localparam bit [31:0] STEP_RESET = 32'h0000_0061;

  // Ring opcodes and status codes
  localparam bit [7:0] OP_READ = 8'h01;
  localparam bit [7:0] OP_WRITE = 8'h02;
  localparam bit [7:0] OP_READ_RESP = 8'h81;
  localparam bit [7:0] OP_WRITE_RESP = 8'h82;
  localparam bit [7:0] OP_ERROR_RESP = 8'h83;
  localparam bit [7:0] ST_DONE = 8'h00;
  localparam bit [7:0] ST_NOT_READY = 8'h01;
  localparam bit [7:0] ST_BAD_ADDR = 8'h02;
  localparam bit [7:0] ST_BAD_OP = 8'h03;
  localparam bit [7:0] ST_BUSY = 8'h04;
  localparam bit [7:0] ST_LOST = 8'hFF;

  // coef_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Clocks
  real line_period = 6.51;
  logic clk_line = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", line_period));
    forever #(line_period / 2.0) clk_line = ~clk_line;
  end

  // The ring clock starts off the line edges, since the two are asynchronous
  initial begin
    #7.3;
    forever #20.0 clk_ring = ~clk_ring;
  end

  initial forever #20.0 clk_scan = ~clk_scan;

  // DUT
  logic rst_line_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic sb_valid = 1'b0;
  logic sb_block_start = 1'b0;
  logic [5:0] sb_index = '0;
  logic [71:0] sb_data = '0;
  logic coef_valid;
  logic coef_ready = 1'b1;
  logic [8:0] coef_addr;
  logic [63:0] coef_data;
  logic [15:0] coef_cmd;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  hearnet dut (
    .clk_line(clk_line),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .rst_line_n(rst_line_n),
    .rst_ring_n(rst_ring_n),
    .sb_valid(sb_valid),
    .sb_block_start(sb_block_start),
    .sb_index(sb_index),
    .sb_data(sb_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .coef_cmd(coef_cmd),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Domain clocks, which the bench follows instead of the clock ports. test_mode hands both
  // domains to clk_scan, while clk_line and clk_ring keep running and must be ignored.
  wire line_clock = test_mode ? clk_scan : clk_line;
  wire ring_clock = test_mode ? clk_scan : clk_ring;

  // Cycle numbers. Readers at a rising edge see that edge's number, and
  // drivers at the falling edge see the number of the edge that will sample them.
  longint line_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge line_clock) line_cycle <= line_cycle + 1;

  always @(posedge ring_clock) ring_cycle <= ring_cycle + 1;

  // Verdict and figures
  string test_name = "workload";
  int errors = 0;
  realtime watchdog_at = 2.0e6;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 60)
      $display("ERROR t=%0.1fns line=%0d ring=%0d: %s", $realtime, line_cycle, ring_cycle, msg);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void arm_watchdog(realtime ns_from_now);
    watchdog_at = $realtime + ns_from_now;
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_at) begin
        fail("watchdog expired");
        finish_bench();
      end
      if (errors > 200) begin
        $display("too many errors, stopping");
        finish_bench();
      end
    end
  end

  // Deterministic random numbers, the same in every simulator
  int unsigned rnd_state = 32'h2545_F491;

  function automatic int unsigned rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  string case_root = "tests/cases";
  string case_name = "";

  logic [47:0] config_mem [0:LIST_MAX-1];
  logic [103:0] stim_mem [0:STIM_MAX-1];
  logic [63:0] midw_mem [0:LIST_MAX-1];
  logic [31:0] verdict_mem [0:STIM_MAX-1];
  logic [319:0] rows_mem [0:ROWS_MAX-1];
  logic [255:0] marks_mem [0:MARKS_MAX-1];
  logic [287:0] stats_mem [0:STATS_MAX-1];
  logic [31:0] summary_mem [0:15];
  logic [79:0] loop_mem [0:1];
  logic [111:0] reads_mem [0:LIST_MAX-1];

  int n_config = 0;
  int n_stim = 0;
  int n_midw = 0;
  int n_verdict = 0;
  int n_rows = 0;
  int n_marks = 0;
  int n_stats = 0;
  int n_summary = 0;
  int n_loop = 0;
  int n_reads = 0;
  bit has_stats = 0;

  // Loop of a case: stim lines loop_first_line to the end are played loop_passes times, and each
  // pass moves the frame numbers on by loop_frames
  int loop_first_line = -1;
  int loop_first_frame = 0;
  int loop_frames = 0;
  int loop_passes = 1;
  int loop_pass = 0;
  longint played = 0;
  int read_next = 0;
  longint rows_at_reads [$];

  bit [287:0] model_row [bit [31:0]];
  bit [255:0] model_stats [bit [31:0]];
  int marks_at_frame [int];

  // Load one file, find its sentinel and reject unknown digits
  `define HN_LOAD(MEM, WIDTH, DEPTH, FILE, COUNT, REQUIRED) \
    begin \
      string path_; \
      path_ = {case_root, "/", case_name, "/", FILE}; \
      COUNT = 0; \
      if (!file_exists(path_)) begin \
        if (REQUIRED) fail({"missing case file ", path_}); \
      end else begin \
        for (int i_ = 0; i_ < DEPTH; i_++) MEM[i_] = '0; \
        $readmemh(path_, MEM); \
        while (COUNT < DEPTH && MEM[COUNT] !== {WIDTH{1'b1}}) begin \
          if ($isunknown(MEM[COUNT])) begin \
            fail($sformatf("%s: unreadable word at entry %0d", path_, COUNT)); \
            break; \
          end \
          COUNT++; \
        end \
        if (COUNT >= DEPTH) begin \
          fail($sformatf("%s: no sentinel within %0d entries", path_, DEPTH)); \
          COUNT = 0; \
        end \
      end \
    end

  // ---------------------------------------------------------------------------
  // Ring packets and swap marks
  // ---------------------------------------------------------------------------

  class RingPkt;
    bit [7:0] in_bytes [9];
    bit [7:0] out_bytes [9];
    longint start_cycle;
    bit done;
    bit lost;

    function new(bit [7:0] hop, bit [7:0] op, bit [15:0] addr, bit [31:0] data, bit [7:0] status = 8'h00);
      in_bytes[0] = hop;
      in_bytes[1] = op;
      in_bytes[2] = status;
      in_bytes[3] = addr[15:8];
      in_bytes[4] = addr[7:0];
      in_bytes[5] = data[31:24];
      in_bytes[6] = data[23:16];
      in_bytes[7] = data[15:8];
      in_bytes[8] = data[7:0];
      for (int i = 0; i < 9; i++) out_bytes[i] = 8'h00;
      start_cycle = -1;
      done = 0;
      lost = 0;
    endfunction

    function bit [7:0] status();
      return lost ? ST_LOST : out_bytes[2];
    endfunction

    function bit [7:0] opcode();
      return out_bytes[1];
    endfunction

    function bit [31:0] data();
      return {out_bytes[5], out_bytes[6], out_bytes[7], out_bytes[8]};
    endfunction

    function string text();
      return $sformatf("hop %02x op %02x addr %02x%02x data %02x%02x%02x%02x", in_bytes[0], in_bytes[1],
                       in_bytes[3], in_bytes[4], in_bytes[5], in_bytes[6], in_bytes[7], in_bytes[8]);
    endfunction
  endclass

  // A mark stands until a row of its subband starts (consumed) or a cancel takes effect.
  // "maybe" marks could have been merged into a row already sent; they decide nothing.
  class Mark;
    int sub;
    int frame;
    longint cycle;
    int seq;
    longint cancel_cycle = -1;
    bit consumed = 0;
    bit maybe = 0;
  endclass

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Ring
  RingPkt ring_flight [$];
  bit ring_driving = 0;
  bit ring_lock = 0;

  // Register shadow
  bit [31:0] shadow_ctrl;
  bit [31:0] shadow_block_frames;
  bit [31:0] shadow_decide;
  bit [31:0] shadow_step;
  bit [5:0] shadow_snap_sub;

  // The case as driven so far
  Mark marks [$];
  longint acc_count = 0;
  longint err_count = 0;
  longint ovr_count = 0;
  longint retrain_count = 0;
  bit locked_model = 0;
  int last_frame_of [SUBBANDS];
  longint sample_cycle_q [SUBBANDS][$];
  int sample_frame_q [SUBBANDS][$];
  bit hold_active = 0;
  longint hold_start = 0;
  int seq_count = 0;
  int seq_counted_frame = -1;
  int marks_total = 0;
  longint last_decision_cycle = -1000;
  bit coef_quiet = 1;
  longint line_port_cycle [STIM_MAX];
  int last_line_driven = -1;

  // Coefficient port
  bit offer_prev = 0;
  bit taken_prev = 0;
  bit [8:0] addr_prev = '0;
  bit [63:0] data_prev = '0;
  bit [15:0] cmd_prev = '0;
  bit in_row = 0;
  int row_sub = 0;
  int row_tap = 0;
  int row_seq = 0;
  int row_cands = 0;
  longint row_first_cycle = 0;
  bit [287:0] row_taps = '0;
  int row_lo_frame = 0;
  int row_hi_frame = 0;
  longint rows_sent = 0;
  int last_row_seq = -1;
  int swap_last_checked = 0;
  int swap_last_after_midwrite = 0;

  // Swap latency after a block end
  bit lat_pending = 0;
  longint lat_start = 0;
  bit lat_ready_ok = 1;
  bit [63:0] lat_marks = '0;
  int lat_max = -1;
  int lat_count = 0;
  int lat_lone63 = 0;
  int lat_after_midwrite = 0;
  bit lat_ready_seen = 0;
  int lat_ready_low = 0;
  longint port_last_high = -1000;

  // Second row after a block end, which must follow the first without a gap
  bit chain_armed = 0;
  bit chain_due = 0;
  int chain_first = 0;
  Mark chain_next;
  int chain_checked = 0;

  // coef_ready schedule and what it provoked
  int ready_mode = READY_HIGH;
  int ready_low_left = 0;
  bit ready_always_high = 1;
  int ready_low_from = -1;
  int ready_low_to = -1;
  int ready_random_from = -1;
  int early_low_from = -1;
  int early_low_to = -1;
  bit [63:0] stall_subs = '0;
  int stall_arm_line = -1;
  bit stall_armed = 0;
  int cancel_hits_retrain = 0;
  int cancel_hits_loss = 0;
  int cancel_hits_low = 0;
  int partly_sent_hits = 0;

  // Run control
  bit idle_random = 0;
  bit playing = 0;
  bit pause_req = 0;
  bit paused = 0;
  bit abort_play = 0;
  int midwrites_done = 0;
  bit midwrite_needs_swap = 0;
  int midwrite_swap_seen = 0;
  int probe_lines [$];
  longint probe_samples [$];
  int snap_watch_sub = -1;
  longint snap_watch_cycle = 0;
  int snap_watch_count = 0;
  int snap_frame_63 = -1;
  int tamper_line = -1;
  int restore_line = -1;
  bit [31:0] saved_decide;
  bit [31:0] saved_step;
  int scan_busy = 0;
  int scan_done = 0;

  // Resets
  longint line_release_cycle = 0;
  realtime line_release_time = 0.0;
  int clear_offset = -1;

  // ---------------------------------------------------------------------------
  // Tasks and functions, kept in a class so that the simulator does not copy them into every caller
  // ---------------------------------------------------------------------------

  class Bench;


    // Case files

    static function automatic bit [31:0] frame_key(int frame, int sub);
      return {frame[23:0], sub[7:0]};
    endfunction

    // A frame of a later pass of the loop, as the case files number it
    static function automatic int case_frame(int frame);
      if (loop_frames > 0 && frame >= loop_first_frame) return loop_first_frame + (frame - loop_first_frame) % loop_frames;
      return frame;
    endfunction

    static function automatic int line_weight(int line);
      return (loop_first_line >= 0 && line >= loop_first_line) ? loop_passes : 1;
    endfunction

    static function automatic bit file_exists(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) return 0;
      $fclose(fd);
      return 1;
    endfunction

    static task automatic load_case(string name, bit want_stats);
      case_name = name;
      `HN_LOAD(config_mem, 48, LIST_MAX, "config.hex", n_config, 1)
      `HN_LOAD(stim_mem, 104, STIM_MAX, "stim.hex", n_stim, 1)
      `HN_LOAD(midw_mem, 64, LIST_MAX, "midwrites.hex", n_midw, 1)
      `HN_LOAD(verdict_mem, 32, STIM_MAX, "verdict.hex", n_verdict, 1)
      `HN_LOAD(rows_mem, 320, ROWS_MAX, "rows.hex", n_rows, 1)
      `HN_LOAD(marks_mem, 256, MARKS_MAX, "marks.hex", n_marks, 1)
      `HN_LOAD(summary_mem, 32, 16, "summary.hex", n_summary, 1)
      `HN_LOAD(loop_mem, 80, 2, "loop.hex", n_loop, 0)
      `HN_LOAD(reads_mem, 112, LIST_MAX, "reads.hex", n_reads, 0)
      has_stats = 0;
      if (want_stats) begin
        `HN_LOAD(stats_mem, 288, STATS_MAX, "stats.hex", n_stats, 1)
        has_stats = n_stats > 0;
      end

      if (n_stim == 0) fail({"case ", name, " has no stimulus"});
      if (n_verdict != n_stim)
        fail($sformatf("case %s: %0d verdicts for %0d stimulus lines", name, n_verdict, n_stim));
      if (n_summary < 7) fail($sformatf("case %s: summary has %0d words", name, n_summary));
      for (int i = 0; i < n_stim; i++)
        if (stim_mem[i][103:88] == 0) begin
          fail($sformatf("case %s: stimulus line %0d has gap 0", name, i));
          break;
        end
      for (int i = 1; i < n_midw; i++)
        if (midw_mem[i][63:48] < midw_mem[i-1][63:48]) fail($sformatf("case %s: midwrites out of order", name));
      for (int i = 1; i < n_reads; i++)
        if (reads_mem[i][111:80] < reads_mem[i-1][111:80]) fail($sformatf("case %s: reads out of order", name));

      loop_first_line = -1;
      loop_first_frame = 0;
      loop_frames = 0;
      loop_passes = 1;
      if (n_loop > 0) begin
        loop_first_line = int'(loop_mem[0][79:64]);
        loop_first_frame = int'(loop_mem[0][63:40]);
        loop_frames = int'(loop_mem[0][39:24]);
        loop_passes = int'(loop_mem[0][23:0]);
        if (n_loop > 1 || loop_first_line >= n_stim || loop_frames == 0 || loop_passes == 0)
          fail($sformatf("case %s: loop %020x does not fit the stimulus", name, loop_mem[0]));
        for (int i = 0; i < n_midw; i++)
          if (int'(midw_mem[i][63:48]) >= loop_first_line) fail($sformatf("case %s: midwrite inside the loop", name));
      end

      model_row.delete();
      for (int i = 0; i < n_rows; i++)
        model_row[frame_key(int'(rows_mem[i][319:296]), int'(rows_mem[i][295:288]))] = rows_mem[i][287:0];

      model_stats.delete();
      for (int i = 0; i < n_stats; i++)
        model_stats[frame_key(int'(stats_mem[i][287:264]), int'(stats_mem[i][263:256]))] = stats_mem[i][255:0];

      marks_at_frame.delete();
      for (int i = 0; i < n_marks; i++) begin
        if (marks_mem[i][215:208] != 0 || marks_mem[i][15:0] != 0)
          fail($sformatf("case %s: marks entry %0d has bits in its zero fields", name, i));
        marks_at_frame[int'(marks_mem[i][239:216])] = i;
      end

      $display("case %s: %0d lines, %0d config, %0d midwrites, %0d rows, %0d blocks, %0d stats, %0d passes, %0d reads",
               name, n_stim, n_config, n_midw, n_rows, n_marks, n_stats, loop_passes, n_reads);
    endtask

    // Consistency of the case's own counts
    static task automatic check_case_summary();
      longint accepted, input_errors, overruns, retrains;
      accepted = 0;
      input_errors = 0;
      overruns = 0;
      retrains = 0;
      for (int i = 0; i < n_stim; i++)
        case (verdict_mem[i][31:30])
          2'd0: accepted += line_weight(i);
          2'd1: overruns += line_weight(i);
          2'd2: input_errors += line_weight(i);
          default: ;
        endcase
      for (int i = 0; i < n_marks; i++)
        retrains += $countones(marks_mem[i][79:16]) *
                    ((loop_frames > 0 && int'(marks_mem[i][239:216]) >= loop_first_frame) ? loop_passes : 1);
      if (input_errors > 65535) input_errors = 65535;
      if (overruns > 65535) overruns = 65535;
      if (retrains > 65535) retrains = 65535;
      if (accepted != summary_mem[0] || input_errors != summary_mem[1] || overruns != summary_mem[2])
        fail($sformatf("case %s: verdicts give %0d/%0d/%0d, summary %0d/%0d/%0d", case_name,
                       accepted, input_errors, overruns, summary_mem[0], summary_mem[1], summary_mem[2]));
      if (retrains != summary_mem[3])
        fail($sformatf("case %s: marks give %0d retrains, summary %0d", case_name, retrains, summary_mem[3]));
    endtask

    // Ring

    // Forwarding rules, byte for byte
    static function automatic void ring_judge(RingPkt p);
      bit [7:0] hop;
      bit [7:0] op;
      bit [7:0] want [9];
      bit [8:0] free;
      hop = p.in_bytes[0];
      op = p.in_bytes[1];
      for (int i = 0; i < 9; i++) want[i] = p.in_bytes[i];
      free = '0;
      if (op == OP_READ_RESP || op == OP_WRITE_RESP || op == OP_ERROR_RESP) begin
      end else if (hop != 0) begin
        want[0] = hop - 1;
      end else if (op == OP_READ || op == OP_WRITE) begin
        want[1] = op | 8'h80;
        free[2] = 1;
        if (op == OP_READ) free[8:5] = 4'hF;
        if (p.out_bytes[2] > ST_BUSY) fail($sformatf("ring: status %02x is not a defined code (%s)", p.out_bytes[2], p.text()));
      end else begin
        want[1] = OP_ERROR_RESP;
        want[2] = ST_BAD_OP;
      end
      for (int i = 0; i < 9; i++)
        if (!free[i] && p.out_bytes[i] != want[i])
          fail($sformatf("ring: byte %0d left as %02x, expected %02x (%s)", i, p.out_bytes[i], want[i], p.text()));
    endfunction

    static function automatic void ring_watch(longint n);
      int slot;
      longint k;
      int byte_index;
      RingPkt pkt;
      if (rst_ring_n !== 1'b1) begin
        // the reset synchroniser needs a clock edge before the power-on reset acts
        if (n >= 2 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
          fail($sformatf("ring output %b/%02x while rst_ring_n is low", ring_out_frame, ring_out_data));
        foreach (ring_flight[i]) begin
          ring_flight[i].lost = 1;
          ring_flight[i].done = 1;
        end
        ring_flight.delete();
        return;
      end
      if ($isunknown(ring_out_frame)) fail("ring_out_frame unknown");
      slot = -1;
      foreach (ring_flight[i]) begin
        k = n - ring_flight[i].start_cycle - RING_LATENCY;
        if (k >= 0 && k <= 8) slot = i;
      end
      if (slot < 0) begin
        if (ring_out_frame !== 1'b0) fail("ring_out_frame high with no packet due");
        return;
      end
      pkt = ring_flight[slot];
      byte_index = int'(n - pkt.start_cycle - RING_LATENCY);
      if (ring_out_frame !== (byte_index == 0))
        fail($sformatf("ring_out_frame %b on byte %0d of %s", ring_out_frame, byte_index, pkt.text()));
      if ($isunknown(ring_out_data)) fail("ring_out_data unknown inside a packet");
      pkt.out_bytes[byte_index] = ring_out_data;
      if (byte_index == 8) begin
        ring_judge(pkt);
        pkt.done = 1;
        ring_flight.delete(slot);
      end
    endfunction

    // Drive the nine bytes and then one idle cycle; rst_ring_n can be pulled low with byte reset_at,
    // or released with byte release_at
    static task automatic ring_drive(RingPkt p, int reset_at = -1, int release_at = -1);
      ring_driving = 1;
      for (int i = 0; i < 9; i++) begin
        @(negedge ring_clock);
        if (i == reset_at) rst_ring_n = 1'b0;
        if (i == release_at) rst_ring_n = 1'b1;
        if (i == 0) begin
          p.start_cycle = ring_cycle;
          ring_flight.push_back(p);
        end
        ring_in_frame = (i == 0);
        ring_in_data = p.in_bytes[i];
      end
      @(negedge ring_clock);
      ring_in_frame = 1'b0;
      ring_in_data = rnd() & 8'hFF;
      ring_driving = 0;
    endtask

    static task automatic ring_acquire();
      while (ring_lock) @(negedge ring_clock);
      ring_lock = 1;
    endtask

    static task automatic ring_release();
      ring_lock = 0;
    endtask

    static task automatic ring_wait(RingPkt p);
      int guard;
      guard = 0;
      while (!p.done) begin
        @(posedge ring_clock);
        guard++;
        if (guard > 60) begin
          fail($sformatf("ring: no answer to %s", p.text()));
          p.lost = 1;
          p.done = 1;
        end
      end
    endtask

    // One packet through the node; the ring stays ours until its answer is back
    static task automatic ring_packet(bit [7:0] hop, bit [7:0] op, bit [15:0] addr, bit [31:0] data,
                               output RingPkt p, input bit [7:0] status = 8'h00);
      p = new(hop, op, addr, data, status);
      ring_acquire();
      ring_drive(p);
      ring_wait(p);
      ring_release();
    endtask

    // Registers

    static function automatic void shadow_reset();
      shadow_ctrl = 32'h1;
      shadow_block_frames = 32'd16;
      shadow_decide = DECIDE_RESET;
      shadow_step = STEP_RESET;
      shadow_snap_sub = 6'd0;
    endfunction

    static function automatic bit [31:0] stored_value(bit [15:0] addr, bit [31:0] data);
      case (addr)
        A_CTRL: return data & 32'h1;
        A_BLOCK_FRAMES: return data[6:0] < 4 ? 32'd4 : (data[6:0] > 64 ? 32'd64 : {25'd0, data[6:0]});
        A_DECIDE: return data & 32'h03FF_03FF;
        A_STEP: return data & 32'h0000_00FF;
        A_SNAP_CTRL: return data & 32'h3F;
        default: return 32'h0;
      endcase
    endfunction

    static function automatic void shadow_write(bit [15:0] addr, bit [31:0] data);
      case (addr)
        A_CTRL: shadow_ctrl = stored_value(addr, data);
        A_BLOCK_FRAMES: shadow_block_frames = stored_value(addr, data);
        A_DECIDE: shadow_decide = stored_value(addr, data);
        A_STEP: shadow_step = stored_value(addr, data);
        A_SNAP_CTRL: shadow_snap_sub = data[5:0];
        default: ;
      endcase
    endfunction

    static function automatic bit [31:0] shadow_value(bit [15:0] addr);
      case (addr)
        A_CTRL: return shadow_ctrl;
        A_BLOCK_FRAMES: return shadow_block_frames;
        A_DECIDE: return shadow_decide;
        A_STEP: return shadow_step;
        A_SNAP_CTRL: return {26'd0, shadow_snap_sub};
        default: return 32'h0;
      endcase
    endfunction

    // Register accesses with the status they must get
    static task automatic reg_read(bit [15:0] addr, output bit [31:0] value, input bit [7:0] want = ST_DONE);
      RingPkt p;
      ring_packet(8'h00, OP_READ, addr, 32'h0, p);
      value = p.data();
      if (p.status() != want)
        fail($sformatf("read of %04x answered with status %02x, expected %02x", addr, p.status(), want));
      if (!p.lost && p.opcode() != OP_READ_RESP) fail($sformatf("read of %04x answered with opcode %02x", addr, p.opcode()));
    endtask

    static task automatic reg_write(bit [15:0] addr, bit [31:0] data, input bit [7:0] want = ST_DONE);
      RingPkt p;
      ring_packet(8'h00, OP_WRITE, addr, data, p);
      if (p.status() != want)
        fail($sformatf("write of %08x to %04x answered with status %02x, expected %02x", data, addr, p.status(), want));
      if (!p.lost && p.opcode() != OP_WRITE_RESP) fail($sformatf("write to %04x answered with opcode %02x", addr, p.opcode()));
      if (p.status() == ST_DONE) shadow_write(addr, data);
    endtask

    static task automatic reg_expect(bit [15:0] addr, bit [31:0] want, input bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] value;
      reg_read(addr, value);
      if ((value & mask) != (want & mask))
        fail($sformatf("register %04x reads %08x, expected %08x (mask %08x)", addr, value, want, mask));
    endtask

    static task automatic check_rw_registers();
      reg_expect(A_CTRL, shadow_ctrl);
      reg_expect(A_BLOCK_FRAMES, shadow_block_frames);
      reg_expect(A_DECIDE, shadow_decide);
      reg_expect(A_STEP, shadow_step);
      reg_expect(A_SNAP_CTRL, {26'd0, shadow_snap_sub}, 32'h7FFF_FFFF);
    endtask

    static task automatic check_reset_values();
      reg_expect(A_ID, ID_VALUE);
      reg_expect(A_CTRL, 32'h1);
      reg_expect(A_BLOCK_FRAMES, 32'd16);
      reg_expect(A_DECIDE, DECIDE_RESET);
      reg_expect(A_STEP, STEP_RESET);
      reg_expect(A_STATUS, 32'h1);
      reg_expect(A_SAMPLES, 32'h0);
      reg_expect(A_INPUT_ERRORS, 32'h0);
      reg_expect(A_OVERRUNS, 32'h0);
      reg_expect(A_ROWS_SENT, 32'h0);
      reg_expect(A_RETRAINS, 32'h0);
      reg_expect(A_SNAP_CTRL, 32'h0);
      for (int i = 0; i < 8; i++) reg_expect(A_SNAP_DATA + 16'(4 * i), 32'h0);
    endtask

    // Poll STATUS until the line side has cleared its memories
    static task automatic wait_ready(int max_polls = 12);
      RingPkt p;
      for (int i = 0; i < max_polls; i++) begin
        ring_packet(8'h00, OP_READ, A_STATUS, 32'h0, p);
        if (p.status() == ST_DONE && p.data()[0]) return;
        if (p.status() != ST_DONE && p.status() != ST_NOT_READY)
          fail($sformatf("STATUS poll answered with status %02x", p.status()));
      end
      fail("line side never became ready");
    endtask

    // Swap bookkeeping

    static function automatic void reset_model();
      acc_count = 0;
      err_count = 0;
      ovr_count = 0;
      retrain_count = 0;
      locked_model = 0;
      for (int s = 0; s < SUBBANDS; s++) begin
        last_frame_of[s] = -1;
        sample_cycle_q[s].delete();
        sample_frame_q[s].delete();
      end
      hold_active = 0;
      seq_count = 0;
      seq_counted_frame = -1;
      marks_total = 0;
      marks.delete();
      coef_quiet = 1;
      offer_prev = 0;
      taken_prev = 0;
      in_row = 0;
      rows_sent = 0;
      last_row_seq = -1;
      lat_pending = 0;
      chain_armed = 0;
      chain_due = 0;
      midwrites_done = 0;
    endfunction

    static function automatic bit mark_live(Mark m, longint n);
      if (m.consumed) return 0;
      if (m.cancel_cycle >= 0 && n >= m.cancel_cycle + CANCEL_LATENCY) return 0;
      return 1;
    endfunction

    static function automatic bit maybe_open();
      foreach (marks[i]) if (marks[i].maybe && !marks[i].consumed) return 1;
      return 0;
    endfunction

    // Decision at a subband's block-end sample
    static function automatic void decide(int sub, int frame, longint p);
      int e;
      bit [63:0] mark_bits, cancel_bits, retrain_bits;
      Mark m;
      if (!marks_at_frame.exists(case_frame(frame))) begin
        fail($sformatf("no marks entry for a block ending in frame %0d", frame));
        return;
      end
      e = marks_at_frame[case_frame(frame)];
      mark_bits = marks_mem[e][207:144];
      cancel_bits = marks_mem[e][143:80];
      retrain_bits = marks_mem[e][79:16];
      if (mark_bits[sub] || cancel_bits[sub]) last_decision_cycle = p;
      if (retrain_bits[sub]) retrain_count++;
      if (cancel_bits[sub]) begin
        foreach (marks[i])
          if (marks[i].sub == sub && mark_live(marks[i], p) && marks[i].cancel_cycle < 0) begin
            marks[i].cancel_cycle = p;
            if (retrain_bits[sub]) cancel_hits_retrain++;
            else cancel_hits_loss++;
            if (ready_mode == READY_LOW) cancel_hits_low++;
          end
        if (in_row && row_sub == sub) partly_sent_hits++;
      end
      if (mark_bits[sub]) begin
        if (seq_counted_frame != frame) begin
          seq_count++;
          seq_counted_frame = frame;
        end
        marks_total++;
        m = new();
        m.sub = sub;
        m.frame = frame;
        m.cycle = p;
        m.seq = seq_count;
        marks.push_back(m);
      end
    endfunction

    // In a loop, marks that can no longer matter are dropped while no row is at the port, so that
    // the list stays short. Other runs keep them for the checks at their end.
    static function automatic void prune_marks(longint p);
      Mark kept [$];
      if (loop_first_line < 0 || in_row || (offer_prev && !taken_prev)) return;
      foreach (marks[i])
        if (mark_live(marks[i], p) || (marks[i].maybe && !marks[i].consumed)) kept.push_back(marks[i]);
      marks = kept;
    endfunction

    // Block end: start a latency measurement when nothing earlier is waiting
    static function automatic void block_end(int frame, longint p);
      int e;
      bit clean;
      if (!marks_at_frame.exists(case_frame(frame))) return;
      e = marks_at_frame[case_frame(frame)];
      if (marks_mem[e][207:144] == 0) return;
      clean = !in_row && !(offer_prev && !taken_prev) && !maybe_open();
      foreach (marks[i])
        if (marks[i].cycle < hold_start && mark_live(marks[i], p)) clean = 0;
      if (!clean) return;
      lat_pending = 1;
      lat_start = p;
      lat_ready_ok = 1;
      lat_ready_seen = 0;
      lat_marks = marks_mem[e][207:144];
      chain_arm(frame);
    endfunction

    // The two lowest marked subbands are taken into the buffer during the held last frame when
    // it was empty as the hold began and the port stayed idle until the first of them arrived.
    // A row still stored at the hold could take the second slot, so those block ends are skipped.
    static function automatic void chain_arm(int frame);
      Mark first;
      Mark second;
      chain_armed = 0;
      chain_due = 0;
      foreach (marks[i]) begin
        if (marks[i].cycle < hold_start && mark_live(marks[i], hold_start)) return;
        if (marks[i].frame != frame) continue;
        if (first == null || marks[i].sub < first.sub) begin
          second = first;
          first = marks[i];
        end else if (second == null || marks[i].sub < second.sub) begin
          second = marks[i];
        end
      end
      if (second == null || port_last_high >= first.cycle) return;
      chain_armed = 1;
      chain_first = first.sub;
      chain_next = second;
    endfunction

    // Subband input

    static task automatic idle_input();
      sb_valid = 1'b0;
      if (idle_random) begin
        sb_block_start = rnd() & 1;
        sb_index = rnd() & 6'h3F;
        sb_data = {rnd(), rnd(), rnd()};
      end
    endtask

    static function automatic void apply_verdict(int i, longint p);
      bit [31:0] v;
      int sub;
      int frame;
      v = verdict_mem[i];
      sub = int'(stim_mem[i][77:72]);
      frame = int'(v[23:0]);
      if (loop_first_line >= 0 && i >= loop_first_line) frame += loop_pass * loop_frames;
      case (v[31:30])
        2'd0: begin
          acc_count++;
          locked_model = 1;
          last_frame_of[sub] = frame;
          sample_cycle_q[sub].push_back(p);
          sample_frame_q[sub].push_back(frame);
          if (v[29] && sub == 0) begin
            hold_active = 1;
            hold_start = p;
          end
          if (v[29]) decide(sub, frame, p);
          if (v[28]) begin
            hold_active = 0;
            coef_quiet = 0;
            block_end(frame, p);
            prune_marks(p);
          end
        end
        2'd1: ovr_count++;
        2'd2: begin
          err_count++;
          locked_model = 0;
          hold_active = 0;
        end
        default: locked_model = 0;
      endcase
    endfunction

    static task automatic drive_line(int i);
      sb_valid = 1'b1;
      sb_block_start = stim_mem[i][80];
      sb_index = stim_mem[i][77:72];
      sb_data = stim_mem[i][71:0];
      line_port_cycle[i] = line_cycle;
      apply_verdict(i, line_cycle);
    endtask

    // Counters that must agree with the verdicts whenever the input is stopped
    static task automatic check_counters_now();
      bit [31:0] value;
      reg_read(A_SAMPLES, value);
      if (value != 32'(acc_count)) fail($sformatf("SAMPLES %0d, expected %0d", value, acc_count));
      reg_read(A_INPUT_ERRORS, value);
      if (value != (err_count > 65535 ? 32'hFFFF : 32'(err_count)))
        fail($sformatf("INPUT_ERRORS %0d, expected %0d", value, err_count));
      reg_read(A_OVERRUNS, value);
      if (value != (ovr_count > 65535 ? 32'hFFFF : 32'(ovr_count)))
        fail($sformatf("OVERRUNS %0d, expected %0d", value, ovr_count));
      reg_read(A_STATUS, value);
      if (value[1:0] != {locked_model, 1'b1}) fail($sformatf("STATUS %08x, expected locked %0d and ready", value, locked_model));
      if (value[31:3] != 0) fail($sformatf("STATUS %08x has unused bits set", value));
      if (!in_row && !offer_prev && !maybe_open() && line_cycle - last_decision_cycle > 24 &&
          value[2] != live_marks_exist(line_cycle))
        fail($sformatf("STATUS swap busy %0d with %s", value[2], value[2] ? "nothing waiting" : "marks waiting"));
    endtask

    static task automatic stop_input();
      @(negedge line_clock);
      idle_input();
      repeat (40) @(negedge line_clock);
    endtask

    static function automatic bit live_marks_exist(longint n);
      foreach (marks[i]) if (mark_live(marks[i], n)) return 1;
      return 0;
    endfunction

    // Reads listed by the case for this point, after the port has gone idle, and the counters
    // that the bench follows itself
    static task automatic case_reads();
      bit [31:0] value;
      bit [31:0] want;
      bit [31:0] mask;
      int guard;
      stop_input();
      guard = 0;
      while ((in_row || offer_prev) && guard < 20000) begin
        @(posedge line_clock);
        guard++;
      end
      repeat (20) @(posedge line_clock);
      while (read_next < n_reads && longint'(reads_mem[read_next][111:80]) == played) begin
        want = reads_mem[read_next][63:32];
        mask = reads_mem[read_next][31:0];
        reg_read(reads_mem[read_next][79:64], value);
        if ((value & mask) != (want & mask))
          fail($sformatf("register %04x reads %08x after %0d lines, model %08x (mask %08x)", reads_mem[read_next][79:64],
                         value, played, want, mask));
        read_next++;
      end
      check_counters_now();
      reg_read(A_ROWS_SENT, value);
      if (value != (rows_sent > 65535 ? 32'hFFFF : 32'(rows_sent)))
        fail($sformatf("ROWS_SENT %0d after %0d lines, rows seen at the port %0d", value, played, rows_sent));
      reg_read(A_RETRAINS, value);
      if (value != (retrain_count > 65535 ? 32'hFFFF : 32'(retrain_count)))
        fail($sformatf("RETRAINS %0d after %0d lines, expected %0d", value, played, retrain_count));
      rows_at_reads.push_back(rows_sent);
      $display("reads after %0d lines: %0d accepted, %0d input errors, %0d overruns, %0d retrains, %0d rows",
               played, acc_count, err_count, ovr_count, retrain_count, rows_sent);
    endtask

    // Play the loaded case from the current state of the DUT
    static task automatic play_case(int stop_line = -1, bit do_config = 1);
      int mw;
      int gap;
      bit [31:0] value;
      real cycles;
      bit stopped;
      mw = 0;
      playing = 1;
      last_line_driven = -1;
      played = 0;
      read_next = 0;
      rows_at_reads.delete();
      if (do_config)
        for (int i = 0; i < n_config; i++) reg_write(config_mem[i][47:32], config_mem[i][31:0]);
      if (n_loop > 0) begin
        cycles = 0.0;
        for (int i = 0; i < n_stim; i++) cycles += real'(stim_mem[i][103:88]) * line_weight(i);
        arm_watchdog((cycles + n_reads * 2000.0 + 200000.0) * line_period + 400000.0);
      end else begin
        arm_watchdog((n_stim * 4.0 + n_midw * 2000.0 + 200000.0) * line_period + 400000.0);
      end
      @(negedge line_clock);
      stopped = 0;
      for (loop_pass = 0; loop_pass < loop_passes && !stopped; loop_pass++)
      for (int i = (loop_pass == 0 ? 0 : loop_first_line); i < n_stim; i++) begin
        if ((stop_line >= 0 && i >= stop_line) || abort_play) begin
          stopped = 1;
          break;
        end

        // Reads that the case makes with the input stopped
        if (read_next < n_reads && longint'(reads_mem[read_next][111:80]) == played) begin
          case_reads();
          @(negedge line_clock);
        end

        // Ring writes that the case makes with the input stopped
        if (loop_pass == 0 && mw < n_midw && int'(midw_mem[mw][63:48]) == i) begin
          stop_input();
          if (midwrite_needs_swap && live_marks_exist(line_cycle)) midwrite_swap_seen++;
          while (mw < n_midw && int'(midw_mem[mw][63:48]) == i) begin
            reg_write(midw_mem[mw][47:32], midw_mem[mw][31:0]);
            reg_expect(midw_mem[mw][47:32], shadow_value(midw_mem[mw][47:32]));
            if (midw_mem[mw][47:32] == A_SNAP_CTRL) begin
              snap_watch_sub = int'(midw_mem[mw][5:0]);
              snap_watch_cycle = line_cycle;
              snap_watch_count++;
            end
            mw++;
          end
          midwrites_done++;
          check_counters_now();
          @(negedge line_clock);
        end

        // Decision registers written inside a block's last frame and put back before the next block
        if (i == tamper_line || i == restore_line) begin
          stop_input();
          if (i == tamper_line) begin
            saved_decide = shadow_decide;
            saved_step = shadow_step;
            reg_write(A_DECIDE, shadow_decide & 32'h0000_03FF);
            reg_write(A_STEP, 32'hFF);
          end else begin
            reg_write(A_DECIDE, saved_decide);
            reg_write(A_STEP, saved_step);
          end
          @(negedge line_clock);
        end

        // Probes and pauses asked for by the test
        if (probe_lines.size() > 0 && probe_lines[0] == i) begin
          void'(probe_lines.pop_front());
          stop_input();
          reg_read(A_SAMPLES, value);
          probe_samples.push_back(value);
          check_counters_now();
          @(negedge line_clock);
        end
        if (pause_req) begin
          stop_input();
          paused = 1;
          while (pause_req) @(negedge line_clock);
          paused = 0;
        end

        // coef_ready schedule
        if (i == early_low_from) ready_mode = READY_LOW;
        if (i == early_low_to) ready_mode = READY_HIGH;
        if (i == ready_random_from) ready_mode = READY_RANDOM;
        if (i == stall_arm_line) stall_armed = 1;
        if (i == ready_low_from) begin
          ready_mode = READY_LOW;
          stall_armed = 0;
        end
        if (i == ready_low_to) ready_mode = READY_HIGH;

        gap = int'(stim_mem[i][103:88]);
        for (int k = 1; k < gap && !abort_play; k++) begin
          @(negedge line_clock);
          idle_input();
        end
        @(negedge line_clock);
        if (abort_play) begin
          stopped = 1;
          break;
        end
        drive_line(i);
        played++;
        last_line_driven = i;
      end
      @(negedge line_clock);
      idle_input();
      if (!stopped && read_next < n_reads) case_reads();
      if (!stopped && read_next < n_reads) fail($sformatf("case %s: %0d reads left after the last line", case_name, n_reads - read_next));
      if (probe_lines.size() > 0 && probe_lines[0] == n_stim) begin
        stop_input();
        reg_read(A_SAMPLES, value);
        probe_samples.push_back(value);
        probe_lines.delete();
      end
      playing = 0;
    endtask

    // Wait for rows to drain, then compare counters, STATUS and registers
    static task automatic case_end_checks(bit exact_summary = 1);
      bit [31:0] value;
      bit busy_known;
      bit busy_want;
      int guard;
      stop_input();
      guard = 0;
      while ((in_row || offer_prev) && guard < 20000) begin
        @(posedge line_clock);
        guard++;
      end
      if (guard >= 20000) fail("coefficient port never went idle after the case");
      repeat (20) @(posedge line_clock);
      check_counters_now();
      if (exact_summary) begin
        check_case_summary();
        if (acc_count != summary_mem[0]) fail($sformatf("played %0d accepted samples, case says %0d", acc_count, summary_mem[0]));
      end
      reg_read(A_RETRAINS, value);
      if (value != (retrain_count > 65535 ? 32'hFFFF : 32'(retrain_count)))
        fail($sformatf("RETRAINS %0d, expected %0d", value, retrain_count));
      if (exact_summary && value != summary_mem[3]) fail($sformatf("RETRAINS %0d, summary %0d", value, summary_mem[3]));
      reg_read(A_ROWS_SENT, value);
      if (value != (rows_sent > 65535 ? 32'hFFFF : 32'(rows_sent)))
        fail($sformatf("ROWS_SENT %0d, rows seen at the port %0d", value, rows_sent));

      // Every mark was sent, cancelled, or is still waiting and shown as busy
      busy_known = !maybe_open();
      busy_want = live_marks_exist(line_cycle);
      foreach (marks[i]) begin
        if (!mark_live(marks[i], line_cycle)) continue;
        if (ready_always_high && (last_frame_of[marks[i].sub] - marks[i].frame) > 8)
          fail($sformatf("subband %0d marked in frame %0d was never sent", marks[i].sub, marks[i].frame));
      end
      reg_read(A_STATUS, value);
      if (busy_known && value[2] != busy_want)
        fail($sformatf("STATUS swap busy %0d, expected %0d", value[2], busy_want));
      check_rw_registers();
      $display("case %s: %0d accepted, %0d rows sent for %0d marks, sequence %0d, swap_last judged %0d times, %0d rows followed back to back",
               case_name, acc_count, rows_sent, marks_total, seq_count, swap_last_checked, chain_checked);
    endtask

    // Coefficient port

    static function automatic void coef_watch(longint n);
      bit new_beat;
      if (rst_line_n !== 1'b1) begin
        if (n >= 2 && coef_valid !== 1'b0) fail("coef_valid high while rst_line_n is low");
        offer_prev = 0;
        taken_prev = 0;
        in_row = 0;
        return;
      end
      if ($isunknown(coef_valid)) begin
        fail("coef_valid unknown");
        return;
      end
      if (coef_quiet) begin
        if (coef_valid) fail("coef_valid high before any block has ended since reset");
        offer_prev = 0;
        taken_prev = 0;
        return;
      end

      // Swap latency. Nothing earlier waits at the port, so the bound holds whatever coef_ready does.
      if (lat_pending && n > lat_start) begin
        if (!coef_ready) lat_ready_ok = 0;
        if (coef_valid && !(offer_prev && !taken_prev)) begin
          lat_pending = 0;
          if (lat_ready_ok) begin
            lat_count++;
            if (int'(n - lat_start) > lat_max) lat_max = int'(n - lat_start);
            if (lat_marks == 64'h8000_0000_0000_0000) lat_lone63++;
            if (midwrites_done > 0) lat_after_midwrite++;
          end
          if (!lat_ready_seen) lat_ready_low++;
          $display("swap latency %0d cycles after the block end at line cycle %0d, marks %016x%s", n - lat_start,
                   lat_start, lat_marks, ready_text(lat_ready_seen, ", coef_ready low"));
          if (n - lat_start > SWAP_LATENCY_MAX)
            fail($sformatf("first beat %0d cycles after the block's last sample", n - lat_start));
        end else if (n - lat_start > SWAP_LATENCY_MAX) begin
          fail($sformatf("no beat within %0d cycles of a block end with marks%s", SWAP_LATENCY_MAX,
                         ready_text(lat_ready_seen, " while coef_ready was low")));
          lat_pending = 0;
        end
        if (coef_ready) lat_ready_seen = 1;
      end

      // The second buffered row follows the first as soon as its last beat is taken
      if (chain_due) begin
        chain_due = 0;
        if (mark_live(chain_next, n) && chain_next.cancel_cycle < 0 && !hold_active &&
            n >= chain_next.cycle + BUFFERED_AFTER) begin
          chain_checked++;
          if (!coef_valid)
            fail($sformatf("coef_valid fell after the row of subband %0d with the row of subband %0d buffered",
                           chain_first, chain_next.sub));
        end
      end

      // Handshake
      if (offer_prev && !taken_prev) begin
        if (!coef_valid) fail("coef_valid fell before the beat was taken");
        else if (coef_addr !== addr_prev || coef_data !== data_prev || coef_cmd !== cmd_prev)
          fail("beat changed while waiting for coef_ready");
      end
      if (coef_valid) begin
        if ($isunknown({coef_addr, coef_data, coef_cmd, coef_ready})) fail("coefficient beat has unknown bits");
        new_beat = !(offer_prev && !taken_prev);
        if (new_beat) beat_offered(n);
        if (coef_ready) beat_taken(n);
      end else if (in_row) begin
        fail($sformatf("coef_valid low inside the row of subband %0d at tap %0d", row_sub, row_tap));
      end
      if (coef_valid) port_last_high = n;
      offer_prev = coef_valid;
      taken_prev = coef_valid && coef_ready;
      addr_prev = coef_addr;
      data_prev = coef_data;
      cmd_prev = coef_cmd;
    endfunction

    static function automatic string ready_text(bit seen_high, string low_text);
      return seen_high ? "" : low_text;
    endfunction

    static function automatic void beat_offered(longint n);
      int sub;
      int tap;
      bit first;
      bit last;
      bit swap_last;
      int seq;
      sub = int'(coef_addr[8:3]);
      tap = int'(coef_addr[2:0]);
      first = coef_cmd[4];
      last = coef_cmd[5];
      swap_last = coef_cmd[6];
      seq = int'(coef_cmd[15:8]);
      if (coef_cmd[3:0] != 4'd1) fail($sformatf("beat kind %0d", coef_cmd[3:0]));
      if (coef_cmd[7]) fail("reserved coef_cmd bit 7 set");
      if (coef_data[63:50] != {14{coef_data[49]}}) fail($sformatf("I part %08x is not a sign-extended 18-bit value", coef_data[63:32]));
      if (coef_data[31:18] != {14{coef_data[17]}}) fail($sformatf("Q part %08x is not a sign-extended 18-bit value", coef_data[31:0]));
      if (!in_row) begin
        if (!first || tap != 0) fail($sformatf("row of subband %0d starts at tap %0d, row_first %0d", sub, tap, first));
        row_start(n, sub, seq);
        if (stall_armed && stall_subs[sub]) begin
          ready_mode = READY_LOW;
          stall_armed = 0;
        end
      end else begin
        if (first) fail("row_first inside a row");
        if (sub != row_sub) fail($sformatf("row of subband %0d interleaved with subband %0d", row_sub, sub));
        if (tap != row_tap) fail($sformatf("tap %0d offered where tap %0d was due", tap, row_tap));
        if (seq != row_seq) fail($sformatf("sequence %0d changed to %0d inside a row", row_seq, seq));
      end
      if (last != (tap == TAPS - 1)) fail($sformatf("row_last %0d on tap %0d", last, tap));
      if (swap_last && !last) fail("swap_last on a beat other than the row's last");
      if (tap == TAPS - 1) swap_last_check(n, swap_last);
    endfunction

    static function automatic void row_start(longint n, int sub, int seq);
      int lo;
      int lo_seq;
      in_row = 1;
      row_sub = sub;
      row_tap = 0;
      row_seq = seq;
      row_first_cycle = n;
      row_taps = '0;
      if (hold_active && n > hold_start + HOLD_SLACK)
        fail($sformatf("row of subband %0d started in a block's last frame before subband 63", sub));
      lo = -1;
      lo_seq = 0;
      row_cands = 0;
      foreach (marks[i])
        if (marks[i].sub == sub && marks[i].cycle < n && mark_live(marks[i], n)) begin
          row_cands++;
          if (lo < 0 || marks[i].frame < lo) begin
            lo = marks[i].frame;
            lo_seq = marks[i].seq;
          end
        end
      if (lo < 0) begin
        fail($sformatf("row of subband %0d started with no mark standing (sent unmarked or after its cancel)", sub));
        lo = 0;
        lo_seq = seq;
      end
      row_lo_frame = lo;
      row_hi_frame = last_frame_of[sub];
      if (((seq - lo_seq) & 255) > ((seq_count - lo_seq) & 255))
        fail($sformatf("row of subband %0d has sequence %0d, expected %0d to %0d", sub, seq, lo_seq & 255, seq_count & 255));
      if (last_row_seq >= 0 && ((seq - last_row_seq) & 255) >= 128)
        fail($sformatf("sequence went back from %0d to %0d", last_row_seq, seq));
      last_row_seq = seq;
    endfunction

    static function automatic void swap_last_check(longint n, bit swap_last);
      bit others;
      if (swap_last && midwrites_done > 0) swap_last_after_midwrite++;
      if (n - last_decision_cycle < 24 || row_cands > 1 || maybe_open()) return;
      swap_last_checked++;
      others = 0;
      foreach (marks[i])
        if (mark_live(marks[i], n) && !(marks[i].sub == row_sub && marks[i].cycle < row_first_cycle)) others = 1;
      if (swap_last == others)
        fail($sformatf("swap_last %0d on the last beat of subband %0d with %s standing", swap_last, row_sub,
                       others ? "other marks" : "no other marks"));
    endfunction

    static function automatic void beat_taken(longint n);
      int tap;
      tap = int'(coef_addr[2:0]);
      row_taps[36 * tap +: 36] = {coef_data[17:0], coef_data[49:32]};
      row_tap = tap + 1;
      if (tap == TAPS - 1) row_end(n);
    endfunction

    static function automatic void row_end(longint n);
      int match_lo;
      int match_hi;
      bit [31:0] key;
      in_row = 0;
      rows_sent++;
      if (chain_armed) begin
        chain_armed = 0;
        chain_due = row_sub == chain_first;
      end
      match_lo = -1;
      match_hi = -1;
      for (int f = row_lo_frame; f <= row_hi_frame; f++) begin
        key = frame_key(case_frame(f), row_sub);
        if (model_row.exists(key) && model_row[key] == row_taps) begin
          if (match_lo < 0) match_lo = f;
          match_hi = f;
        end
      end
      if (match_lo < 0) begin
        key = frame_key(case_frame(row_lo_frame), row_sub);
        fail($sformatf("row of subband %0d matches no model row of frames %0d to %0d", row_sub, row_lo_frame, row_hi_frame));
        $display("  sent     %072x", row_taps);
        if (model_row.exists(key)) $display("  frame %0d %072x", row_lo_frame, model_row[key]);
        key = frame_key(case_frame(row_hi_frame), row_sub);
        if (model_row.exists(key)) $display("  frame %0d %072x", row_hi_frame, model_row[key]);
        match_lo = row_hi_frame;
        match_hi = row_hi_frame;
      end
      foreach (marks[i]) begin
        if (marks[i].sub != row_sub || marks[i].cycle >= row_first_cycle || !mark_live(marks[i], row_first_cycle)) continue;
        if (marks[i].frame <= match_lo) begin
          marks[i].consumed = 1;
          marks[i].maybe = 0;
        end else if (marks[i].frame <= match_hi) begin
          marks[i].maybe = 1;
        end
      end
    endfunction

    // Resets

    static task automatic assert_line_reset();
      rst_line_n = 1'b0;
      reset_model();
      shadow_reset();
    endtask

    // Release at a falling edge; the next rising edge is the first to see it
    static task automatic release_line_reset();
      @(negedge line_clock);
      rst_line_n = 1'b1;
      line_release_cycle = line_cycle;
      line_release_time = $realtime + line_period / 2.0;
    endtask

    static task automatic line_reset_pulse(int low_cycles = 8);
      @(negedge line_clock);
      assert_line_reset();
      repeat (low_cycles) @(negedge line_clock);
      release_line_reset();
    endtask

    static task automatic power_on();
      rst_line_n = 1'b0;
      rst_ring_n = 1'b0;
      reset_model();
      shadow_reset();
      repeat (4) @(negedge ring_clock);
      rst_ring_n = 1'b1;
      repeat (4) @(negedge ring_clock);
      release_line_reset();
      wait_ready();
    endtask

    // Return just after the falling edge before ring edge target - 1, so that ring_drive puts byte 0 on target
    static task automatic ring_wait_for_edge(longint target);
      while (ring_cycle < target - 1) @(negedge ring_clock);
      if (ring_cycle != target - 1) fail($sformatf("ring edge %0d already passed", target));
    endtask

    // Statistics snapshot

    // Read SNAP_DATA0..7 with packets back to back
    static task automatic snap_read_words(output bit [255:0] row);
      RingPkt p [8];
      ring_acquire();
      for (int i = 0; i < 8; i++) begin
        p[i] = new(8'h00, OP_READ, A_SNAP_DATA + 16'(4 * i), 32'h0);
        ring_drive(p[i]);
      end
      for (int i = 0; i < 8; i++) ring_wait(p[i]);
      ring_release();
      for (int i = 0; i < 8; i++) begin
        if (p[i].status() != ST_DONE) fail($sformatf("SNAP_DATA%0d answered with status %02x", i, p[i].status()));
        row[32 * i +: 32] = p[i].data();
      end
    endtask

    // Poll SNAP_CTRL until valid, then check all eight words against one statistics row of the subband
    static task automatic snap_check(int sub, longint t_lo, longint t_hi, input bit exact_first = 0);
      bit [31:0] value;
      bit [255:0] row;
      bit [31:0] key;
      int first;
      int polls;
      bit matched;
      polls = 0;
      do begin
        reg_read(A_SNAP_CTRL, value);
        polls++;
      end while (!value[31] && polls < 40);
      if (!value[31]) begin
        fail($sformatf("snapshot of subband %0d never became valid", sub));
        return;
      end
      if (value[30:0] != sub) fail($sformatf("SNAP_CTRL reads %08x for subband %0d", value, sub));
      snap_read_words(row);
      if (!has_stats) begin
        fail("snapshot check needs stats.hex");
        return;
      end
      first = -1;
      for (int k = 0; k < sample_cycle_q[sub].size(); k++)
        if (sample_cycle_q[sub][k] > t_lo - 20) begin
          first = k;
          break;
        end
      if (first < 0) begin
        fail($sformatf("snapshot of subband %0d valid before the subband passed", sub));
        return;
      end
      // The copy is made as that sample is processed, so it holds the row written back after the
      // subband's sample before it (all zeros after clearing)
      matched = 0;
      for (int k = first; k <= first + 1 && k < sample_cycle_q[sub].size(); k++) begin
        if (k > first && (exact_first || sample_cycle_q[sub][first] + 10 >= t_hi)) break;
        if (k == 0) begin
          if (row == 0) matched = 1;
        end else begin
          key = frame_key(case_frame(sample_frame_q[sub][k - 1]), sub);
          if (model_stats.exists(key) && model_stats[key] == row) matched = 1;
        end
      end
      if (!matched) begin
        fail($sformatf("snapshot of subband %0d taken in frame %0d is not the statistics row before it", sub,
                       sample_frame_q[sub][first]));
        $display("  read  %064x", row);
        if (first > 0) begin
          key = frame_key(case_frame(sample_frame_q[sub][first - 1]), sub);
          if (model_stats.exists(key)) $display("  model %064x (frame %0d)", model_stats[key], sample_frame_q[sub][first - 1]);
        end
      end
    endtask

    static task automatic snap_request(int sub, output longint t_lo, output longint t_hi);
      RingPkt p;
      p = new(8'h00, OP_WRITE, A_SNAP_CTRL, 32'(sub));
      ring_acquire();
      ring_drive(p);
      t_lo = line_cycle;
      ring_wait(p);
      ring_release();
      t_hi = line_cycle;
      if (p.status() != ST_DONE) fail($sformatf("SNAP_CTRL write answered with status %02x", p.status()));
      else shadow_write(A_SNAP_CTRL, 32'(sub));
    endtask

    // Wait until a subband has passed count more times; 0 when the case ran out first
    static task automatic wait_passes(int sub, int count, output bit ok);
      int target;
      target = sample_cycle_q[sub].size() + count;
      while (sample_cycle_q[sub].size() < target && playing) @(posedge line_clock);
      ok = sample_cycle_q[sub].size() >= target;
    endtask

    static task automatic request_pause();
      pause_req = 1;
      while (!paused && playing) @(posedge line_clock);
    endtask

    // Runs

    static task automatic run_case_plain(string name, bit want_stats = 0);
      load_case(name, want_stats);
      power_on();
      play_case();
      case_end_checks();
    endtask

    static task automatic test_workload();
      int best_from, best_len, from, len;
      real cps;
      load_case("workload", 0);
      power_on();
      check_reset_values();

      // Longest stretch at full rate without a ring write
      best_from = 0;
      best_len = 0;
      from = 0;
      len = 0;
      for (int i = 0; i < n_stim; i++) begin
        bit breaks;
        breaks = stim_mem[i][103:88] != 2;
        for (int k = 0; k < n_midw; k++) if (int'(midw_mem[k][63:48]) == i) breaks = 1;
        if (breaks) begin
          from = i;
          len = 1;
        end else begin
          len++;
        end
        if (len > best_len) begin
          best_len = len;
          best_from = from;
        end
      end
      if (best_len < 64 * 16) fail($sformatf("workload has only %0d lines at full rate in a row", best_len));
      probe_lines.delete();
      probe_samples.delete();
      probe_lines.push_back(best_from);
      probe_lines.push_back(best_from + best_len);

      play_case();
      case_end_checks();

      if (probe_samples.size() == 2 && probe_samples[1] > probe_samples[0]) begin
        cps = real'(line_port_cycle[best_from + best_len - 1] - line_port_cycle[best_from] + 2) /
              real'(probe_samples[1] - probe_samples[0]);
        $display("FIGURE cycles_per_sample %0.3f", cps);
        if (cps > 2.0001) fail($sformatf("%0.3f cycles per sample at full rate", cps));
      end else begin
        fail("no samples counted in the full-rate stretch");
      end
      if (lat_count == 0) fail("no block end with marks found the swap engine idle");
      else $display("FIGURE swap_latency_cycles %0d", lat_max);
    endtask

    static task automatic test_errors();
      bit [31:0] value;
      load_case("errors", 0);
      idle_random = 1;
      power_on();
      play_case();
      case_end_checks();

      // OVERRUNS holds at 0xFFFF: unlock with a misplaced block start, then keep sb_valid high
      @(negedge line_clock);
      sb_valid = 1'b1;
      sb_block_start = 1'b1;
      sb_index = 6'd5;
      if (locked_model) err_count++;
      locked_model = 0;
      @(negedge line_clock);
      sb_valid = 1'b0;
      @(negedge line_clock);
      @(negedge line_clock);
      arm_watchdog(70000.0 * line_period + 200000.0);
      sb_valid = 1'b1;
      repeat (65540) @(negedge line_clock);
      ovr_count += 65539;
      idle_input();
      stop_input();
      check_counters_now();
      reg_expect(A_OVERRUNS, 32'hFFFF);

    endtask

    static task automatic test_swap_r1();
      run_case_plain("swap_r1");
      if (lat_lone63 == 0) fail("swap_r1: no block end with subband 63 marked alone was measured");
      if (lat_after_midwrite == 0) fail("swap_r1: no block end was measured after the SWAP_BLOCKS write");
      $display("swap_r1: %0d block ends measured, longest %0d cycles", lat_count, lat_max);
    endtask

    static function automatic int first_line_of_frame(int frame);
      for (int i = 0; i < n_stim; i++)
        if (verdict_mem[i][31:30] == 0 && int'(verdict_mem[i][23:0]) == frame) return i;
      return -1;
    endfunction

    static function automatic int line_of(int frame, int sub);
      for (int i = 0; i < n_stim; i++)
        if (verdict_mem[i][31:30] == 0 && int'(verdict_mem[i][23:0]) == frame && int'(stim_mem[i][77:72]) == sub)
          return i;
      return -1;
    endfunction

    // Two plays of the case. In the first, coef_ready is low over the first block end with marks, which
    // must still offer its first beat in time. Later it goes low as a row of a subband that will be
    // cancelled is offered, and stays low across three block ends up to the one that cancels it and other
    // waiting marks: the part-sent row must be completed and no other cancelled row sent. In the second,
    // coef_ready is random with long low stretches.
    static task automatic test_backpressure();
      int cancel_entry;
      bit [63:0] marked;
      int hit_frame;
      int first_frame;
      load_case("backpressure", 0);

      // Low from the start of the last frame to well past the latency bound
      first_frame = -1;
      for (int e = 0; e < n_marks && first_frame < 0; e++)
        if (marks_mem[e][207:144] != 0) first_frame = int'(marks_mem[e][239:216]);
      early_low_from = first_line_of_frame(first_frame);
      early_low_to = line_of(first_frame, 63) + 2 * SWAP_LATENCY_MAX;
      cancel_entry = -1;
      marked = '0;
      for (int e = 0; e < n_marks; e++) begin
        if (e >= 4 && (marks_mem[e][143:80] & marked) != 0) begin
          cancel_entry = e;
          break;
        end
        marked |= marks_mem[e][207:144];
      end
      if (cancel_entry < 0) begin
        fail("backpressure: no block end cancels a waiting mark");
        return;
      end
      stall_subs = marks_mem[cancel_entry][143:80] & marked;
      hit_frame = int'(marks_mem[cancel_entry][239:216]);
      stall_arm_line = first_line_of_frame(int'(marks_mem[cancel_entry - 4][239:216]) + 1);
      ready_low_from = first_line_of_frame(int'(marks_mem[cancel_entry - 3][239:216]));
      ready_low_to = line_of(hit_frame, 63) + 1;
      $display("backpressure: cancels of %016x at frame %0d; coef_ready low from line %0d (or a row of those after line %0d) to %0d",
               stall_subs, hit_frame, ready_low_from, stall_arm_line, ready_low_to);
      power_on();
      play_case();
      case_end_checks();
      if (cancel_hits_low == 0) fail("backpressure: no waiting mark was cancelled while coef_ready was low");
      if (cancel_hits_retrain == 0 || cancel_hits_loss == 0)
        fail($sformatf("backpressure: waiting marks cancelled by %0d retrains and %0d losses", cancel_hits_retrain,
                       cancel_hits_loss));
      if (partly_sent_hits == 0) fail("backpressure: no row was part-sent when its subband was cancelled");
      if (lat_ready_low == 0) fail("backpressure: no block end with marks was measured with coef_ready low");
      if (chain_checked == 0) fail("backpressure: no second buffered row was seen to follow the first");
      $display("backpressure: %0d cancels of waiting marks with coef_ready low, %0d of part-sent rows",
               cancel_hits_low, partly_sent_hits);

      line_reset_pulse();
      wait_ready();
      early_low_from = -1;
      early_low_to = -1;
      stall_subs = '0;
      stall_arm_line = -1;
      ready_low_from = -1;
      ready_low_to = -1;
      ready_random_from = 0;
      play_case();
      ready_mode = READY_HIGH;
      case_end_checks();
    endtask

    // Also writes DECIDE (CORR_THRESH 0) and STEP in the last frame of the third block and restores them
    // before the fourth: that block must decide with the copy made at its first sample
    static task automatic test_retrain();
      load_case("retrain", 0);
      tamper_line = line_of(int'(marks_mem[2][239:216]), 20);
      restore_line = line_of(int'(marks_mem[2][239:216]), 63) + 1;
      power_on();
      play_case();
      case_end_checks();
      if (retrain_count == 0) fail("retrain: the case has no retrain");
    endtask

    static task automatic test_frames12();
      run_case_plain("frames12");
    endtask

    // Adaptation off in mid-swap, and a reset with adaptation off
    static task automatic test_adapt_off();
      bit [31:0] value;
      load_case("adapt_off", 0);
      midwrite_needs_swap = 1;
      power_on();
      play_case();
      case_end_checks();
      if (midwrite_swap_seen == 0) fail("adapt_off: no ring write met a swap in progress");
      if (swap_last_after_midwrite == 0) fail("adapt_off: the swap under way at the ring write never ended");

      reg_write(A_CTRL, 32'h0);
      line_reset_pulse();
      wait_ready(6);
      check_reset_values();
    endtask

    // Counters and block energies driven past 0xFFFF, each case from its own line reset. Every
    // counter must pass 0xFFFF by two events or more, and be read once just below it.
    static task automatic test_saturate();
      string names [4];
      names = '{"sat_energy", "sat_errors", "sat_rows", "sat_retrains"};
      foreach (names[k]) begin
        load_case(names[k], 0);
        if (k == 0) begin
          power_on();
        end else begin
          line_reset_pulse();
          wait_ready();
        end
        play_case();
        case_end_checks();
        if (rows_at_reads.size() < 2) fail($sformatf("%s: the case made fewer than two stops for reads", names[k]));
        case (names[k])
          "sat_errors":
            if (err_count < 65537) fail($sformatf("sat_errors: only %0d input errors", err_count));
          "sat_rows": begin
            if (rows_sent < 65537) fail($sformatf("sat_rows: only %0d rows sent", rows_sent));
            if (rows_at_reads.size() > 0 && !(rows_at_reads[0] > 65000 && rows_at_reads[0] < 65535))
              fail($sformatf("sat_rows: first read at %0d rows, not just below 0xFFFF", rows_at_reads[0]));
          end
          "sat_retrains":
            if (retrain_count < 65537) fail($sformatf("sat_retrains: only %0d retrains", retrain_count));
          default: ;
        endcase
      end
    endtask

    // Ring run

    static task automatic ring_expect_status(bit [7:0] op, bit [15:0] addr, bit [31:0] data, bit [7:0] want, input bit [7:0] hop = 0);
      RingPkt p;
      ring_packet(hop, op, addr, data, p);
      if (hop == 0 && (op == OP_READ || op == OP_WRITE) && p.status() != want)
        fail($sformatf("%s answered with status %02x, expected %02x", p.text(), p.status(), want));
    endtask

    static task automatic register_map_test();
      bit [15:0] unmapped [12];
      bit [15:0] read_only [15];
      unmapped = '{16'h0002, 16'h0003, 16'h0005, 16'h002C, 16'h003C, 16'h0044, 16'h005C, 16'h0080, 16'h0100, 16'h1000,
                   16'h8014, 16'hFFFC};
      read_only = '{A_ID, A_STATUS, A_SAMPLES, A_INPUT_ERRORS, A_OVERRUNS, A_ROWS_SENT, A_RETRAINS, A_SNAP_DATA,
                    A_SNAP_DATA + 16'h04, A_SNAP_DATA + 16'h08, A_SNAP_DATA + 16'h0C, A_SNAP_DATA + 16'h10,
                    A_SNAP_DATA + 16'h14, A_SNAP_DATA + 16'h18, A_SNAP_DATA + 16'h1C};

      foreach (unmapped[i]) begin
        ring_expect_status(OP_READ, unmapped[i], 32'h0, ST_BAD_ADDR);
        ring_expect_status(OP_WRITE, unmapped[i], 32'hFFFF_FFFF, ST_BAD_ADDR);
      end
      foreach (read_only[i]) ring_expect_status(OP_WRITE, read_only[i], 32'hA5C3_5A3C, ST_BAD_ADDR);
      check_reset_values();

      // Writable fields, clamps and unused bits
      reg_write(A_CTRL, 32'hFFFF_FFFF);
      reg_expect(A_CTRL, 32'h1);
      reg_write(A_CTRL, 32'hFFFF_FFFE);
      reg_expect(A_CTRL, 32'h0);
      reg_write(A_CTRL, 32'h1);
      reg_expect(A_CTRL, 32'h1);
      begin
        bit [31:0] frames_in [11];
        bit [31:0] frames_out [11];
        frames_in = '{32'd0, 32'd3, 32'd5, 32'd63, 32'd65, 32'd127, 32'hFFFF_FFFF, 32'h0000_0180, 32'h0000_0105,
                      32'h8000_0040, 32'd16};
        frames_out = '{32'd4, 32'd4, 32'd5, 32'd63, 32'd64, 32'd64, 32'd64, 32'd4, 32'd5, 32'd64, 32'd16};
        foreach (frames_in[i]) begin
          reg_write(A_BLOCK_FRAMES, frames_in[i]);
          reg_expect(A_BLOCK_FRAMES, frames_out[i]);
        end
      end
      reg_write(A_DECIDE, 32'hFFFF_FFFF);
      reg_expect(A_DECIDE, 32'h03FF_03FF);
      reg_write(A_DECIDE, 32'hA5A5_A5A5);
      reg_expect(A_DECIDE, 32'h01A5_01A5);
      reg_write(A_DECIDE, 32'h0);
      reg_expect(A_DECIDE, 32'h0);
      reg_write(A_DECIDE, DECIDE_RESET);
      reg_write(A_STEP, 32'hFFFF_FFFF);
      reg_expect(A_STEP, 32'hFF);
      reg_write(A_STEP, 32'h5A5A_5A5A);
      reg_expect(A_STEP, 32'h5A);
      reg_write(A_STEP, STEP_RESET);
      reg_write(A_SNAP_CTRL, 32'hFFFF_FFFF);
      reg_expect(A_SNAP_CTRL, 32'h3F);
      reg_write(A_SNAP_CTRL, 32'h8000_0015);
      reg_expect(A_SNAP_CTRL, 32'h15);
      reg_write(A_SNAP_CTRL, 32'h0);
      check_reset_values();
    endtask

    // Forwarding, opcodes and responses that must pass untouched
    static task automatic ring_protocol_test();
      bit [7:0] odd_ops [8];
      RingPkt p;
      odd_ops = '{8'h00, 8'h03, 8'h04, 8'h7F, 8'h80, 8'h84, 8'hC1, 8'hFF};

      foreach (odd_ops[i]) begin
        ring_packet(8'h00, odd_ops[i], A_CTRL, 32'h0, p);
        ring_packet(8'h02, odd_ops[i], A_CTRL, 32'h0, p);
      end

      // Requests for other nodes
      ring_packet(8'h01, OP_WRITE, A_CTRL, 32'h0, p);
      ring_packet(8'h02, OP_WRITE, A_DECIDE, 32'h0, p);
      ring_packet(8'hFF, OP_WRITE, A_SNAP_CTRL, 32'h0000_0033, p);
      ring_packet(8'h80, OP_READ, A_ID, 32'h1234_5678, p);

      // Responses made by another node, with every hop count kind
      ring_packet(8'h00, OP_WRITE_RESP, A_CTRL, 32'h0, p);
      ring_packet(8'h00, OP_WRITE_RESP, A_DECIDE, 32'h0000_0001, p, ST_DONE);
      ring_packet(8'h00, OP_WRITE_RESP, A_SNAP_CTRL, 32'h0000_0021, p);
      ring_packet(8'h00, OP_WRITE_RESP, A_BLOCK_FRAMES, 32'h0000_0005, p, ST_BUSY);
      ring_packet(8'h00, OP_READ_RESP, A_ID, 32'hDEAD_BEEF, p);
      ring_packet(8'h00, OP_READ_RESP, A_STEP, 32'h0, p, ST_NOT_READY);
      ring_packet(8'h00, OP_ERROR_RESP, A_CTRL, 32'h0, p, ST_BAD_OP);
      ring_packet(8'h03, OP_WRITE_RESP, A_STEP, 32'h0, p);
      ring_packet(8'hFF, OP_READ_RESP, A_CTRL, 32'h0, p, 8'h55);
      ring_packet(8'h01, OP_ERROR_RESP, A_DECIDE, 32'h0, p, ST_BAD_ADDR);

      // Back to back, one idle cycle apart
      begin
        RingPkt q [6];
        ring_acquire();
        for (int i = 0; i < 6; i++) begin
          q[i] = new(8'(i % 3), (i % 2) ? OP_WRITE_RESP : OP_READ, (i % 2) ? A_CTRL : A_ID, 32'(i * 32'h0101_0101));
          ring_drive(q[i]);
        end
        for (int i = 0; i < 6; i++) ring_wait(q[i]);
        ring_release();
        for (int i = 0; i < 6; i++)
          if (q[i].in_bytes[0] == 0 && q[i].in_bytes[1] == OP_READ && (q[i].status() != ST_DONE || q[i].data() != ID_VALUE))
            fail($sformatf("pipelined read of ID gave status %02x data %08x", q[i].status(), q[i].data()));
      end

      // DECIDE written back to back with two CORR_THRESH values, read between them and after
      begin
        RingPkt q [5];
        bit [31:0] values [5];
        values = '{32'h0155_0213, 32'h0, 32'h02AA_0324, 32'h0, DECIDE_RESET};
        ring_acquire();
        for (int i = 0; i < 5; i++) begin
          q[i] = new(8'h00, (i % 2) ? OP_READ : OP_WRITE, A_DECIDE, values[i]);
          ring_drive(q[i]);
        end
        for (int i = 0; i < 5; i++) ring_wait(q[i]);
        ring_release();
        for (int i = 0; i < 5; i++)
          if (q[i].status() != ST_DONE) fail($sformatf("pipelined access %s answered %02x", q[i].text(), q[i].status()));
        if (q[1].data() != 32'h0155_0213 || q[3].data() != 32'h02AA_0324)
          fail($sformatf("pipelined reads of DECIDE gave %08x and %08x", q[1].data(), q[3].data()));
      end
      check_reset_values();
    endtask

    // Two requests within one access, with clk_line far slower than specified
    static task automatic ring_busy_test();
      RingPkt first;
      RingPkt second;
      real saved;
      saved = line_period;
      line_period = 400.0;
      repeat (2) @(posedge line_clock);
      first = new(8'h00, OP_WRITE, A_DECIDE, 32'h0000_0123);
      second = new(8'h00, OP_WRITE, A_STEP, 32'h0000_0044);
      ring_acquire();
      ring_drive(first);
      ring_drive(second);
      ring_wait(first);
      ring_wait(second);
      ring_release();
      if (second.status() != ST_BUSY) fail($sformatf("second request within one access answered %02x, not busy", second.status()));
      repeat (120) @(posedge ring_clock);
      line_period = saved;
      repeat (20) @(posedge line_clock);
      shadow_write(A_DECIDE, 32'h0000_0123);
      reg_expect(A_STEP, STEP_RESET);
      reg_expect(A_DECIDE, 32'h0000_0123);
      reg_write(A_DECIDE, DECIDE_RESET);
    endtask

    static task automatic test_ring();
      RingPkt p;
      longint t_lo;
      longint t_hi;
      bit ok;
      load_case("snapshot", 1);

      // Line side held in reset: not ready, forwarding goes on
      rst_line_n = 1'b0;
      rst_ring_n = 1'b0;
      reset_model();
      shadow_reset();
      repeat (4) @(negedge ring_clock);
      rst_ring_n = 1'b1;
      repeat (4) @(negedge ring_clock);
      ring_expect_status(OP_READ, A_ID, 32'h0, ST_NOT_READY);
      ring_expect_status(OP_WRITE, A_CTRL, 32'h0, ST_NOT_READY);
      ring_packet(8'h01, OP_READ, A_ID, 32'h0, p);
      ring_packet(8'h00, OP_READ_RESP, A_ID, 32'h0, p);

      // While clearing
      release_line_reset();
      ring_expect_status(OP_READ, A_ID, 32'h0, ST_NOT_READY);
      wait_ready();
      check_reset_values();

      register_map_test();
      ring_protocol_test();
      ring_busy_test();
      check_rw_registers();

      // The case asks for snapshots through its own SNAP_CTRL writes: one just after subband 5 passed,
      // and one of subband 63 in the pass where it is also marked for a swap
      playing = 1;
      fork
        play_case();
        begin
          follow_snapshot(5);
          follow_snapshot(63);

          // Requested with the input stopped: valid stays low while other registers answer; a second
          // request replaces the first
          request_pause();
          if (!paused) fail("snapshot case ended before the input could be stopped");
          snap_request(12, t_lo, t_hi);
          for (int i = 0; i < 3; i++) reg_expect(A_SNAP_CTRL, 32'd12);
          reg_expect(A_ID, ID_VALUE);
          check_counters_now();
          check_rw_registers();
          snap_request(40, t_lo, t_hi);
          reg_expect(A_SNAP_CTRL, 32'd40);
          t_lo = line_cycle;
          pause_req = 0;
          wait_passes(40, 1, ok);
          if (!ok) fail("snapshot case ended before subband 40 passed");
          request_pause();
          snap_check(40, t_lo, t_lo, 1);
          pause_req = 0;
        end
      join
      case_end_checks();

      // The row of subband 63 captured in the snapshot's pass was sent too
      ok = 0;
      foreach (marks[i])
        if (marks[i].sub == 63 && marks[i].consumed && marks[i].frame == snap_frame_63) ok = 1;
      if (!ok) fail($sformatf("no row of subband 63 from frame %0d, the snapshot's pass", snap_frame_63));
    endtask

    // After a SNAP_CTRL write made by the case with the input stopped, the snapshot is the subband's
    // next sample; stop the input once it has passed and check it
    static task automatic follow_snapshot(int sub);
      bit ok;
      int seen;
      seen = snap_watch_count;
      while (snap_watch_count == seen && playing) @(posedge line_clock);
      if (snap_watch_count == seen) begin
        fail($sformatf("case made no SNAP_CTRL write for subband %0d", sub));
        return;
      end
      if (snap_watch_sub != sub) fail($sformatf("case asked for a snapshot of subband %0d, expected %0d", snap_watch_sub, sub));
      wait_passes(snap_watch_sub, 1, ok);
      if (!ok) begin
        fail($sformatf("case ended before subband %0d passed after its snapshot request", snap_watch_sub));
        return;
      end
      if (sub == 63) snap_frame_63 = last_frame_of[63];
      request_pause();
      snap_check(snap_watch_sub, snap_watch_cycle, snap_watch_cycle, 1);
      pause_req = 0;
    endtask

    // Line reset run

    static task automatic garbage_input();
      sb_valid = (rnd() % 3) != 0;
      sb_block_start = (rnd() & 3) == 0;
      sb_index = rnd() & 6'h3F;
      sb_data = {rnd(), rnd(), rnd()};
    endtask

    // One block start alone, offset cycles after rst_line_n is released; 1 when it was accepted
    static task automatic clearing_probe(int offset, output bit accepted);
      bit [31:0] value;
      line_reset_pulse();
      while (line_cycle < line_release_cycle + offset) @(negedge line_clock);
      sb_valid = 1'b1;
      sb_block_start = 1'b1;
      sb_index = 6'd0;
      @(negedge line_clock);
      sb_valid = 1'b0;
      while (line_cycle < line_release_cycle + CLEAR_CYCLES + 40) @(negedge line_clock);
      reg_read(A_SAMPLES, value);
      accepted = value == 1;
      if (value > 1) fail($sformatf("SAMPLES %0d after one block start", value));
    endtask

    // The first cycle after clearing, found by halving between a probe that is ignored and one that is taken
    static task automatic find_clear_offset();
      int lo;
      int hi;
      int mid;
      bit taken;
      lo = CLEAR_CYCLES - 16;
      hi = CLEAR_CYCLES + 16;
      clearing_probe(lo, taken);
      if (taken) fail($sformatf("a block start %0d cycles after release was taken, inside the clearing cycles", lo));
      clearing_probe(hi, taken);
      if (!taken) fail($sformatf("a block start %0d cycles after release was ignored", hi));
      while (hi - lo > 1) begin
        mid = (lo + hi) / 2;
        clearing_probe(mid, taken);
        if (taken) hi = mid;
        else lo = mid;
      end
      clear_offset = hi;
      $display("reset_line: first sample handled %0d cycles after rst_line_n release", clear_offset);
      if (clear_offset < CLEAR_CYCLES || clear_offset > CLEAR_CYCLES + 8)
        fail($sformatf("clearing ends %0d cycles after release", clear_offset));
    endtask

    // A ring read whose last byte arrives at the first ring edge after the line side is ready, and,
    // if asked, a block start in the first cycle after clearing
    static task automatic first_cycle_after_ready(bit with_sample);
      realtime ready_time;
      RingPkt p;
      if (clear_offset < 0) begin
        wait_ready();
        return;
      end
      ready_time = line_release_time + clear_offset * line_period;
      fork
        if (with_sample) begin
          while (line_cycle < line_release_cycle + clear_offset) @(negedge line_clock);
          sb_valid = 1'b1;
          sb_block_start = 1'b1;
          sb_index = 6'd0;
          @(negedge line_clock);
          sb_valid = 1'b0;
        end
        begin
          // byte 8 is sampled 360 ns after the rising edge at which driving starts
          ring_acquire();
          @(posedge ring_clock);
          while ($realtime + 360.0 <= ready_time) @(posedge ring_clock);
          p = new(8'h00, OP_READ, A_ID, 32'h0);
          ring_drive(p);
          ring_wait(p);
          ring_release();
          if (p.status() != ST_DONE || p.data() != ID_VALUE)
            fail($sformatf("read in the first ring cycle after ready: status %02x data %08x", p.status(), p.data()));
        end
      join
      if (with_sample) begin
        stop_input();
        reg_expect(A_SAMPLES, 32'd1);
        reg_expect(A_INPUT_ERRORS, 32'd0);
        reg_expect(A_OVERRUNS, 32'd0);
        reg_expect(A_STATUS, 32'h3);
      end
    endtask

    // Registers after a line reset, apart from SAMPLES and STATUS
    static task automatic check_line_reset_registers();
      reg_expect(A_ID, ID_VALUE);
      reg_expect(A_CTRL, 32'h1);
      reg_expect(A_BLOCK_FRAMES, 32'd16);
      reg_expect(A_DECIDE, DECIDE_RESET);
      reg_expect(A_STEP, STEP_RESET);
      reg_expect(A_ROWS_SENT, 32'h0);
      reg_expect(A_RETRAINS, 32'h0);
      reg_expect(A_SNAP_CTRL, 32'h0);
      for (int i = 0; i < 8; i++) reg_expect(A_SNAP_DATA + 16'(4 * i), 32'h0);
    endtask

    static task automatic test_reset_line();
      string replay;
      RingPkt p;
      int mid_line;
      replay = "snapshot";
      void'($value$plusargs("case=%s", replay));
      load_case(replay, 0);
      power_on();
      find_clear_offset();

      // A line reset after an odd and after an even number of accesses: the first read afterwards
      // answers for its own register, never with the read made before the reset
      for (int extra = 0; extra < 2; extra++) begin
        for (int k = 0; k <= extra; k++) reg_expect(A_ID, ID_VALUE);
        line_reset_pulse();
        repeat (CLEAR_CYCLES + 40) @(posedge line_clock);
        reg_expect(A_BLOCK_FRAMES, 32'd16);
        reg_expect(A_STEP, STEP_RESET);
      end

      // A read taken just before rst_line_n falls: its own value from before the reset, or not ready
      reg_write(A_CTRL, 32'h0);
      p = new(8'h00, OP_READ, A_CTRL, 32'h0);
      ring_acquire();
      ring_drive(p);
      @(negedge line_clock);
      assert_line_reset();
      ring_wait(p);
      ring_release();
      if (!(p.status() == ST_NOT_READY || (p.status() == ST_DONE && p.data() == 32'h0)))
        fail($sformatf("read taken as rst_line_n fell: status %02x data %08x", p.status(), p.data()));
      ring_expect_status(OP_READ, A_ID, 32'h0, ST_NOT_READY);
      ring_expect_status(OP_WRITE, A_DECIDE, 32'h0, ST_NOT_READY);
      ring_packet(8'h02, OP_WRITE, A_CTRL, 32'h0, p);
      release_line_reset();
      first_cycle_after_ready(1);
      check_line_reset_registers();

      // Mid-traffic, with a write in flight whose result must not survive
      line_reset_pulse();
      wait_ready();
      mid_line = n_stim / 3;
      last_line_driven = -1;
      playing = 1;
      fork
        play_case();
        begin
          while (playing && last_line_driven < mid_line) @(posedge line_clock);
          p = new(8'h00, OP_WRITE, A_DECIDE, 32'h0000_0155);
          ring_acquire();
          ring_drive(p);
          abort_play = 1;
          @(negedge line_clock);
          assert_line_reset();
          ring_wait(p);
          ring_release();
        end
      join
      abort_play = 0;
      if (p.status() != ST_DONE && p.status() != ST_NOT_READY)
        fail($sformatf("write taken as rst_line_n fell: status %02x", p.status()));

      // Input goes on through reset and clearing and must be ignored
      repeat (8) begin
        @(negedge line_clock);
        garbage_input();
      end
      release_line_reset();
      fork
        begin
          while (line_cycle < line_release_cycle + (clear_offset < 0 ? CLEAR_CYCLES : clear_offset) - 4) begin
            @(negedge line_clock);
            garbage_input();
          end
          sb_valid = 1'b0;
        end
        first_cycle_after_ready(1);
      join
      check_line_reset_registers();

      // Mid-swap: the row is abandoned and nothing of the swap survives into the replay
      line_reset_pulse();
      wait_ready();
      playing = 1;
      fork
        play_case();
        begin
          while (!(in_row && row_tap >= 2) && playing) @(posedge line_clock);
          if (!in_row) fail("replay case sent no row, so there was no reset in mid-swap");
          abort_play = 1;
          @(negedge line_clock);
          assert_line_reset();
        end
      join
      abort_play = 0;
      repeat (8) @(negedge line_clock);
      release_line_reset();
      first_cycle_after_ready(0);

      // Replay from this reset, checked exactly
      play_case();
      case_end_checks();
    endtask

    // Ring reset run

    // A packet cut by rst_ring_n at byte cut_at (9: after its last byte), then an access whose first byte meets
    // the first ring edge after the synchronised release (two edges after the pin)
    static task automatic ring_reset_then_access(int cut_at, bit [7:0] op, bit [15:0] addr, bit [31:0] data,
                                          bit [7:0] next_op, bit [15:0] next_addr, bit [31:0] next_data,
                                          output RingPkt next, output longint next_done);
      RingPkt cut;
      longint released;
      cut = new(8'h00, op, addr, data);
      next = new(8'h00, next_op, next_addr, next_data);
      ring_acquire();
      if (cut_at < 9) begin
        ring_drive(cut, cut_at);
      end else begin
        ring_drive(cut);
        repeat (2) @(negedge ring_clock);
        rst_ring_n = 1'b0;
      end
      repeat (4) @(negedge ring_clock);
      rst_ring_n = 1'b1;
      released = ring_cycle;
      ring_wait_for_edge(released + 2);
      ring_drive(next);
      ring_wait(cut);
      ring_wait(next);
      ring_release();
      next_done = line_cycle;
      if (!cut.lost) fail($sformatf("packet inside the node survived rst_ring_n (%s)", cut.text()));
      if (next.status() != ST_DONE)
        fail($sformatf("access in the first ring cycle after rst_ring_n answered %02x (%s)", next.status(), next.text()));
    endtask

    static task automatic test_reset_ring();
      RingPkt next;
      RingPkt whole;
      longint done_at;
      bit ok;
      bit [31:0] value;
      string name;
      name = "swap_r1";
      void'($value$plusargs("case=%s", name));
      load_case(name, 0);
      power_on();
      reg_write(A_SNAP_CTRL, 32'd3);

      playing = 1;
      fork
        play_case();
        begin
          repeat (300) @(posedge line_clock);

          // Write cut before its last byte: not done
          ring_reset_then_access(5, OP_WRITE, A_SNAP_CTRL, 32'd17, OP_READ, A_SNAP_CTRL, 32'h0, next, done_at);
          if (next.data()[5:0] != 6'd3) fail($sformatf("SNAP_CTRL %08x after a write cut by rst_ring_n", next.data()));

          // Write already taken: done, its answer lost
          ring_reset_then_access(9, OP_WRITE, A_SNAP_CTRL, 32'd17, OP_READ, A_SNAP_CTRL, 32'h0, next, done_at);
          shadow_write(A_SNAP_CTRL, 32'd17);
          if (next.data()[5:0] != 6'd17) fail($sformatf("SNAP_CTRL %08x after a taken write and rst_ring_n", next.data()));

          // Reads cut before and after they were taken
          ring_reset_then_access(4, OP_READ, A_SNAP_DATA, 32'h0, OP_READ, A_ID, 32'h0, next, done_at);
          if (next.data() != ID_VALUE) fail($sformatf("ID read after rst_ring_n gave %08x", next.data()));
          ring_reset_then_access(9, OP_READ, A_STATUS, 32'h0, OP_READ, A_CTRL, 32'h0, next, done_at);
          if (next.data() != shadow_ctrl) fail($sformatf("CTRL read after rst_ring_n gave %08x", next.data()));

          // A whole packet while rst_ring_n is low is ignored
          whole = new(8'h00, OP_WRITE, A_SNAP_CTRL, 32'd33);
          ring_acquire();
          @(negedge ring_clock);
          rst_ring_n = 1'b0;
          ring_drive(whole);
          repeat (2) @(negedge ring_clock);
          rst_ring_n = 1'b1;
          repeat (3) @(negedge ring_clock);
          ring_release();
          if (!whole.lost) fail("packet sent while rst_ring_n was low came out");
          reg_expect(A_SNAP_CTRL, {26'd0, shadow_snap_sub}, 32'h3F);

          // One access since the last reset, so the toggles differ; then a ring reset with nothing in flight
          // must not make the line side repeat that write (it would clear the valid bit)
          ring_reset_then_access(9, OP_READ, A_STATUS, 32'h0, OP_WRITE, A_SNAP_CTRL, 32'd9, next, done_at);
          shadow_write(A_SNAP_CTRL, 32'd9);
          wait_passes(9, 2, ok);
          if (!ok) fail("case ended before subband 9 passed twice");
          request_pause();
          ring_acquire();
          @(negedge ring_clock);
          rst_ring_n = 1'b0;
          repeat (4) @(negedge ring_clock);
          rst_ring_n = 1'b1;
          repeat (6) @(negedge ring_clock);
          ring_release();
          reg_expect(A_SNAP_CTRL, 32'h8000_0009);
          check_counters_now();
          check_rw_registers();
          reg_read(A_ROWS_SENT, value);
          if (value != 32'(rows_sent)) fail($sformatf("ROWS_SENT %0d, rows seen %0d", value, rows_sent));
          if (has_stats) snap_check(9, done_at - 100, done_at);
          pause_req = 0;
        end
      join
      case_end_checks();
    endtask

    // Test-mode run

    // A request for this node with the line side up. clk_line then runs on the 40 ns scan clock, far
    // slower than specified, so the answer may miss the status byte and leave as busy while the access
    // still completes. The result is read back after leaving test mode.
    static task automatic scan_access(bit [7:0] op, bit [15:0] addr, bit [31:0] data);
      RingPkt p;
      ring_packet(8'h00, op, addr, data, p);
      if (p.status() == ST_BUSY) scan_busy++;
      else if (p.status() == ST_DONE) scan_done++;
      else fail($sformatf("%s in test mode answered with status %02x", p.text(), p.status()));
      if (!p.lost && p.opcode() != (op | 8'h80))
        fail($sformatf("%s in test mode answered with opcode %02x", p.text(), p.opcode()));
      if (op == OP_WRITE) shadow_write(addr, data);
      else if (p.status() == ST_DONE && p.data() != shadow_value(addr))
        fail($sformatf("%s in test mode read %08x, expected %08x", p.text(), p.data(), shadow_value(addr)));
    endtask

    // Two samples and an overrun, driven with no case behind them
    static task automatic scan_mode_input();
      @(negedge line_clock);
      sb_valid = 1'b1;
      sb_block_start = 1'b1;
      sb_index = 6'd0;
      sb_data = {rnd(), rnd(), rnd()};
      @(negedge line_clock);
      sb_valid = 1'b0;
      sb_block_start = 1'b0;
      @(negedge line_clock);
      sb_valid = 1'b1;
      sb_index = 6'd1;
      @(negedge line_clock);
      sb_index = 6'd2;
      @(negedge line_clock);
      sb_valid = 1'b0;
      repeat (40) @(negedge line_clock);
    endtask

    // The mux select changes while clk_scan, clk_line and clk_ring are all low, so that neither tree
    // sees an extra edge. The ring stays ours meanwhile.
    static task automatic set_test_mode(bit on);
      ring_acquire();
      do @(negedge clk_line); while (clk_scan !== 1'b0 || clk_ring !== 1'b0);
      test_mode = on;
      repeat (4) @(negedge ring_clock);
      ring_release();
    endtask

    // Both domains run on clk_scan while clk_line and clk_ring keep their own periods. The reset
    // synchronisers are bypassed, so a reset releases on the pin instead of two edges later.
    // Results are read back in functional mode.
    static task automatic test_scan_mode();
      RingPkt p;
      RingPkt passing;
      longint due;
      test_mode = 1'b1;
      scan_en = 1'b0;
      rst_line_n = 1'b0;
      rst_ring_n = 1'b0;
      reset_model();
      shadow_reset();
      repeat (4) @(negedge ring_clock);

      // Ring released alone, with a packet on the first edge after the pin
      p = new(8'h02, OP_READ, A_ID, 32'h5A0F_C3E1);
      ring_acquire();
      ring_drive(p, -1, 0);
      ring_wait(p);
      ring_release();
      if (p.lost || p.out_bytes[0] != 8'h01)
        fail($sformatf("packet for another node left with hop %02x in test mode", p.out_bytes[0]));
      ring_expect_status(OP_READ, A_ID, 32'h0, ST_NOT_READY);
      ring_expect_status(OP_WRITE, A_CTRL, 32'h0, ST_NOT_READY);

      // Line side released and cleared, then register writes and input on clk_scan
      release_line_reset();
      ring_expect_status(OP_READ, A_ID, 32'h0, ST_NOT_READY);
      repeat (CLEAR_CYCLES + 40) @(negedge line_clock);
      scan_access(OP_WRITE, A_CTRL, 32'h0);
      scan_access(OP_WRITE, A_DECIDE, 32'h0155_0213);
      scan_access(OP_WRITE, A_SNAP_CTRL, 32'd2);
      scan_access(OP_READ, A_DECIDE, 32'h0);
      scan_mode_input();

      // Ring reset with a forwarded packet on its way out: ring_out must drop in the same instant
      passing = new(8'h03, OP_WRITE, A_STEP, 32'hA5A5_A5A5);
      ring_acquire();
      ring_drive(passing);
      due = passing.start_cycle + RING_LATENCY + 5;
      while (ring_cycle < due) @(negedge ring_clock);
      if (ring_out_data !== 8'hA5) fail($sformatf("ring_out_data %02x where data byte a5 was due", ring_out_data));
      rst_ring_n = 1'b0;
      #1.0;
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
        fail($sformatf("ring output %b/%02x 1 ns after rst_ring_n fell", ring_out_frame, ring_out_data));
      repeat (3) @(negedge ring_clock);

      // Released with a request whose first byte meets the first edge after the pin
      p = new(8'h00, OP_READ, A_ID, 32'h0);
      ring_drive(p, -1, 0);
      ring_wait(p);
      ring_release();
      if (p.lost || p.opcode() != OP_READ_RESP || (p.status() != ST_DONE && p.status() != ST_BUSY))
        fail($sformatf("read on the first edge after rst_ring_n rose: opcode %02x status %02x", p.opcode(), p.status()));
      if (!passing.lost) fail("packet inside the node survived rst_ring_n");

      // What test mode did
      $display("scan_mode: %0d requests answered busy and %0d done with the line side up", scan_busy, scan_done);
      set_test_mode(0);
      check_rw_registers();
      reg_expect(A_SAMPLES, 32'd2);
      reg_expect(A_OVERRUNS, 32'd1);
      reg_expect(A_INPUT_ERRORS, 32'd0);
      reg_expect(A_STATUS, 32'h3);
      reg_expect(A_SNAP_CTRL, 32'd2);

      // Line reset alone in test mode: requests are not ready and forwarding goes on
      set_test_mode(1);
      @(negedge line_clock);
      assert_line_reset();
      ring_expect_status(OP_READ, A_CTRL, 32'h0, ST_NOT_READY);
      ring_packet(8'h01, OP_WRITE, A_CTRL, 32'h0, p);
      release_line_reset();
      ring_expect_status(OP_READ, A_CTRL, 32'h0, ST_NOT_READY);
      repeat (CLEAR_CYCLES + 40) @(negedge line_clock);
      set_test_mode(0);
      check_reset_values();
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // Ring output, at every ring edge
  initial begin
    forever begin
      @(posedge ring_clock);
      Bench::ring_watch(ring_cycle);
    end
  end

  // Idle bytes are random, since the node must ignore them
  initial begin
    forever begin
      @(negedge ring_clock);
      if (!ring_driving) begin
        ring_in_frame = 1'b0;
        ring_in_data = rnd() & 8'hFF;
      end
    end
  end

  // coef_ready
  initial begin
    forever begin
      @(negedge line_clock);
      case (ready_mode)
        READY_HIGH: coef_ready = 1'b1;
        READY_LOW: coef_ready = 1'b0;
        default: begin
          if (ready_low_left > 0) begin
            ready_low_left--;
            coef_ready = 1'b0;
          end else if ((rnd() % 400) == 0) begin
            ready_low_left = 100 + (rnd() % 500);
            coef_ready = 1'b0;
          end else begin
            coef_ready = rnd() & 1;
          end
        end
      endcase
      if (!coef_ready) ready_always_high = 0;
    end
  end

  // Coefficient port, at every line edge
  initial begin
    forever begin
      @(posedge line_clock);
      Bench::coef_watch(line_cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) rnd_state = seed | 1;
    Bench::shadow_reset();
    Bench::reset_model();
    $display("hearnet_tb: test %s, clk_line %0.3f ns", test_name, line_period);
    arm_watchdog(2.0e6);
    case (test_name)
      "workload": Bench::test_workload();
      "errors": Bench::test_errors();
      "swap_r1": Bench::test_swap_r1();
      "backpressure": Bench::test_backpressure();
      "retrain": Bench::test_retrain();
      "frames12": Bench::test_frames12();
      "adapt_off": Bench::test_adapt_off();
      "ring": Bench::test_ring();
      "reset_line": Bench::test_reset_line();
      "reset_ring": Bench::test_reset_ring();
      "scan_mode": Bench::test_scan_mode();
      "saturate": Bench::test_saturate();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
