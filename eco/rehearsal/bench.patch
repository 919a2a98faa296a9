diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -834,9 +834,36 @@
     return case
 
 
+def case_hold_waited():
+    case = Case("hold_waited", 16, window=64)
+    rng = case.rng
+    channels = channels_for(rng)
+    case.write(hn.BLOCK_FRAMES, 4)
+    case.write(hn.DECIDE, 0x00C00212)
+
+    # With SWAP_BLOCKS 1 every win is a mark, and a marked subband loses the block after. Blocks 1
+    # and 10 fill the buffer and leave marks waiting, block 3 marks one subband alone, and the two
+    # rows of block 5 are both dropped by the losses at the end of block 6.
+    wins = {1: {10, 20, 30, 40}, 3: {50}, 5: {12, 24}, 8: {33, 44, 55}, 10: {8, 16, 32, 48, 60}, 12: {2, 3}}
+
+    def residual(subband, rx, res):
+        return loud_noise(rng) if subband in wins.get(case.block, ()) else (0, 0)
+
+    case.blocks(14, channels, residual)
+    case.read(hn.ID, hn.CTRL, *COUNTERS)
+
+    marks = case.per_block(hn.MARK)
+    expect(marks == {block: sorted(subbands) for block, subbands in wins.items()}, case, f"marks {marks}")
+    losses = {block: set(subbands) for block, subbands in case.per_block(hn.LOSS).items()}
+    expect(all(subbands <= losses.get(block + 1, set()) for block, subbands in wins.items()), case,
+           "a marked subband does not lose the block after")
+    expect(not case.decided(hn.RETRAIN), case, "unexpected retrain")
+    return case
+
+
 BUILDERS = [case_workload, case_errors, case_swap_r1, case_backpressure, case_retrain,
             case_frames12, case_adapt_off, case_snapshot, case_sat_energy, case_sat_errors, case_sat_rows,
-            case_sat_retrains, case_swap_hold, case_hold_again, case_hold_wrap]
+            case_sat_retrains, case_swap_hold, case_hold_again, case_hold_wrap, case_hold_waited]
 
 
 def build(folder, quiet=False, taps=8):
diff --git a/model/hearnet_model.py b/model/hearnet_model.py
--- a/model/hearnet_model.py
+++ b/model/hearnet_model.py
@@ -22,11 +22,12 @@
 SNAP_CTRL = 0x0040
 SNAP_DATA = 0x0060
 
-ID_VALUE = 0x484E0002
+ID_VALUE = 0x484E0003
 CTRL_RESET = 0x00000001
 CTRL_MASK = 0x00000003
 ADAPT_EN = 0x1
 SWAP_HOLD = 0x2
+HOLD_WAITED = 0x8
 BLOCK_FRAMES_RESET = 16
 DECIDE_RESET = 0x00C00242
 STEP_RESET = 0x00000061
@@ -445,8 +446,12 @@
         if address == STEP:
             return self.step_reg, full
         if address == STATUS:
-            # Swap busy depends on coef_ready timing, which the model does not see.
-            return 1 | (int(self.locked) << 1), full & ~4
+            # Swap busy depends on coef_ready timing, which the model does not see. HOLD_WAITED is
+            # known only after a CTRL write that left SWAP_HOLD at 0, since the write clears it.
+            mask = full & ~4
+            if self.ctrl & SWAP_HOLD:
+                mask &= ~HOLD_WAITED
+            return 1 | (int(self.locked) << 1), mask
         if address == SAMPLES:
             return self.samples, full
         if address == INPUT_ERRORS:
diff --git a/tb/hearnet_tb.sv b/tb/hearnet_tb.sv
--- a/tb/hearnet_tb.sv
+++ b/tb/hearnet_tb.sv
@@ -32,6 +32,9 @@
   // byte. The rule is measured, not specified, and run swap_hold checks it on every clear.
   localparam int WRITE_CYCLES = 4;
 
+  // Line cycles of HOLD_WAITED kept for judging reads, far more than a read's window
+  localparam int FLAG_HISTORY = 4096;
+
   // Case storage
   localparam int STIM_MAX = 1 << 17;
   localparam int ROWS_MAX = 1 << 16;
@@ -54,7 +57,7 @@
   localparam bit [15:0] A_SNAP_CTRL = 16'h0040;
   localparam bit [15:0] A_SNAP_DATA = 16'h0060;
 
-  localparam bit [31:0] ID_VALUE = 32'h484E_0002;
+  localparam bit [31:0] ID_VALUE = 32'h484E_0003;
   localparam bit [31:0] CTRL_MASK = 32'h0000_0003;
   localparam bit [31:0] DECIDE_RESET = 32'h00C0_0242;
   localparam bit [31:0] STEP_RESET = 32'h0000_0061;
@@ -166,6 +169,9 @@
   int errors = 0;
   realtime watchdog_at = 2.0e6;
 
+  // STATUS reads in which HOLD_WAITED could be 0 or 1, had to be 0, had to be 1
+  int flag_reads [3] = '{0, 0, 0};
+
   function automatic void fail(string msg);
     errors++;
     if (errors <= 60)
@@ -173,6 +179,8 @@
   endfunction
 
   task automatic finish_bench();
+    $display("HOLD_WAITED judged on %0d STATUS reads: %0d where it must be 0, %0d where it must be 1, %0d where either fits",
+             flag_reads[0] + flag_reads[1] + flag_reads[2], flag_reads[1], flag_reads[2], flag_reads[0]);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -288,6 +296,8 @@
     longint start_cycle;
     longint last_line;
     longint write_cycle;
+    longint status_line;
+    int flag_want;
     bit done;
     bit lost;
     bit cut;
@@ -307,6 +317,8 @@
       start_cycle = -1;
       last_line = -1;
       write_cycle = -1;
+      status_line = -1;
+      flag_want = -1;
       done = 0;
       lost = 0;
       cut = 0;
@@ -431,6 +443,14 @@
   } row_record_t;
   row_record_t row_log [$];
 
+  // HOLD_WAITED as the bench follows it. flag_sure is 1 once a row has surely waited under SWAP_HOLD
+  // since the last CTRL write, flag_maybe once one could have, and both are kept per line cycle.
+  bit flag_sure = 0;
+  bit flag_maybe = 0;
+  longint ctrl_write_cycles [$];
+  bit flag_sure_at [FLAG_HISTORY];
+  bit flag_maybe_at [FLAG_HISTORY];
+
   // Second row after a block end, which must follow the first without a gap
   bit chain_armed = 0;
   bit chain_due = 0;
@@ -667,8 +687,10 @@
         fail($sformatf("ring_out_frame %b on byte %0d of %s", ring_out_frame, byte_index, pkt.text()));
       if ($isunknown(ring_out_data)) fail("ring_out_data unknown inside a packet");
       pkt.out_bytes[byte_index] = ring_out_data;
+      if (byte_index == 2) pkt.status_line = line_cycle;
       if (byte_index == 8) begin
         ring_judge(pkt);
+        read_judge(pkt);
         if (pkt.hold_change && pkt.out_bytes[2] != ST_DONE && pkt.out_bytes[2] != ST_BUSY) swap_hold_undo();
         pkt.done = 1;
         ring_flight.delete(slot);
@@ -696,6 +718,7 @@
       p.write_cycle = line_cycle + WRITE_CYCLES +
                       longint'($floor(($realtime - line_edge_time + RING_PERIOD) / line_period));
       swap_hold_note(p);
+      ctrl_write_note(p);
       @(negedge ring_clock);
       ring_in_frame = 1'b0;
       ring_in_data = rnd() & 8'hFF;
@@ -766,6 +789,89 @@
       return c > swap_hold_cycle ? swap_hold_after : swap_hold_before;
     endfunction
 
+    // HOLD_WAITED
+
+    // Any CTRL write for this node clears the flag in its write cycle, whatever it writes
+    static function automatic void ctrl_write_note(RingPkt p);
+      if (p.cut || rst_ring_n !== 1'b1 || rst_line_n !== 1'b1) return;
+      if (p.in_bytes[0] != 8'h00 || p.in_bytes[1] != OP_WRITE || {p.in_bytes[3], p.in_bytes[4]} != A_CTRL) return;
+      ctrl_write_cycles.push_back(p.write_cycle);
+    endfunction
+
+    // A row surely waits unstarted in line cycle c when a mark other than the row going out is old
+    // enough for its row to be buffered. If the buffer was full instead, the other place waits.
+    static function automatic bit row_waits(longint c);
+      foreach (marks[i]) begin
+        if (marks[i].consumed || marks[i].maybe || c < marks[i].cycle + BUFFERED_AFTER) continue;
+        if (marks[i].cancel_cycle >= 0 && c >= marks[i].cancel_cycle) continue;
+        if (in_row && marks[i].sub == row_sub && marks[i].cycle < row_first_cycle) continue;
+        return 1;
+      end
+      return 0;
+    endfunction
+
+    // A row can wait in line cycle c while any mark other than the one row going out may still hold one
+    static function automatic bit row_may_wait(longint c);
+      foreach (marks[i]) begin
+        if (marks[i].cycle >= c || !(mark_live(marks[i], c) || (marks[i].maybe && !marks[i].consumed))) continue;
+        if (in_row && marks[i].sub == row_sub && marks[i].cycle < row_first_cycle && row_cands < 2) continue;
+        return 1;
+      end
+      return 0;
+    endfunction
+
+    // The flag in line cycle n, kept for the reads, then its value for the cycle after
+    static function automatic void flag_watch(longint n);
+      if (rst_line_n !== 1'b1) begin
+        flag_sure = 0;
+        flag_maybe = 0;
+      end
+      flag_sure_at[n % FLAG_HISTORY] = flag_sure;
+      flag_maybe_at[n % FLAG_HISTORY] = flag_maybe;
+      while (ctrl_write_cycles.size() > 0 && ctrl_write_cycles[0] < n) void'(ctrl_write_cycles.pop_front());
+      if (ctrl_write_cycles.size() > 0 && ctrl_write_cycles[0] == n) begin
+        flag_sure = 0;
+        flag_maybe = 0;
+      end else if (swap_hold_at(n) && !flag_sure) begin
+        flag_maybe |= row_may_wait(n);
+        flag_sure |= row_waits(n);
+      end
+    endfunction
+
+    // HOLD_WAITED over a read's window: 0 or 1 where only that value fits, -1 where both do
+    static function automatic int flag_window(longint from, longint to);
+      bit zero_fits;
+      bit one_fits;
+      if (from < 0 || to < from || to - from >= FLAG_HISTORY) return -1;
+      zero_fits = 0;
+      one_fits = 0;
+      for (longint c = from; c <= to; c++) begin
+        if (!flag_sure_at[c % FLAG_HISTORY]) zero_fits = 1;
+        if (flag_maybe_at[c % FLAG_HISTORY]) one_fits = 1;
+      end
+      return zero_fits && one_fits ? -1 : int'(one_fits);
+    endfunction
+
+    // Every read of ID or STATUS that is done, whoever made it. The read is carried out between
+    // the line cycle after its last byte and the one after its status byte leaves.
+    static function automatic void read_judge(RingPkt p);
+      bit [31:0] value;
+      if (p.in_bytes[0] != 8'h00 || p.in_bytes[1] != OP_READ || p.out_bytes[2] != ST_DONE) return;
+      value = p.data();
+      case ({p.in_bytes[3], p.in_bytes[4]})
+        A_ID: if (value != ID_VALUE) fail($sformatf("ID reads %08x, expected %08x", value, ID_VALUE));
+        A_STATUS: begin
+          if (value[31:4] != 0) fail($sformatf("STATUS %08x has unused bits set", value));
+          p.flag_want = flag_window(p.last_line, p.status_line);
+          flag_reads[p.flag_want + 1]++;
+          if (p.flag_want >= 0 && value[3] != p.flag_want[0])
+            fail($sformatf("STATUS %08x: HOLD_WAITED %0d, expected %0d from line cycle %0d to %0d", value, value[3],
+                           p.flag_want, p.last_line, p.status_line));
+        end
+        default: ;
+      endcase
+    endfunction
+
     // Registers
 
     static function automatic void shadow_reset();
@@ -889,6 +995,9 @@
       swap_hold_after = 0;
       swap_hold_cycle = -1;
       swap_hold_clear_frame = -1;
+      flag_sure = 0;
+      flag_maybe = 0;
+      ctrl_write_cycles.delete();
       input_frame = -1;
       row_log.delete();
       seq_count = 0;
@@ -1083,7 +1192,6 @@
         fail($sformatf("OVERRUNS %0d, expected %0d", value, ovr_count));
       reg_read(A_STATUS, value);
       if (value[1:0] != {locked_model, 1'b1}) fail($sformatf("STATUS %08x, expected locked %0d and ready", value, locked_model));
-      if (value[31:3] != 0) fail($sformatf("STATUS %08x has unused bits set", value));
       if (!in_row && !offer_prev && !maybe_open() && line_cycle - last_decision_cycle > 24 &&
           value[2] != live_marks_exist(line_cycle))
         fail($sformatf("STATUS swap busy %0d with %s", value[2], value[2] ? "nothing waiting" : "marks waiting"));
@@ -3143,6 +3251,7 @@
       hold_line_reset(frame_buffered);
       hold_again();
       hold_wrap();
+      test_hold_waited();
     endtask
 
     // A logged row against its subband, sequence number and the model's row of a frame
@@ -3343,6 +3452,201 @@
       hold_wrap();
     endtask
 
+    // Part hold_waited of run swap_hold, which plays it after its other parts from a new power-on
+
+    // A STATUS read of a step of run hold_waited against the HOLD_WAITED that the step needs, and
+    // against swap busy unless busy is -1. The bench's own account must allow that value alone, or
+    // the step would prove nothing.
+    static function automatic void flag_judge(string step, RingPkt p, bit want, int busy = -1);
+      if (p.status() != ST_DONE) begin
+        fail($sformatf("hold_waited: %s: STATUS read answered with status %02x", step, p.status()));
+        return;
+      end
+      if (p.flag_want != int'(want))
+        fail($sformatf("hold_waited: %s: the bench's account allows HOLD_WAITED %s where the step needs %0d", step,
+                       p.flag_want < 0 ? "0 or 1" : $sformatf("%0d only", p.flag_want), want));
+      if (p.data()[3] != want) fail($sformatf("hold_waited: %s: HOLD_WAITED %0d, expected %0d", step, p.data()[3], want));
+      if (busy >= 0 && p.data()[2] != busy[0])
+        fail($sformatf("hold_waited: %s: swap busy %0d, expected %0d", step, p.data()[2], busy));
+      $display("hold_waited: %s: STATUS %08x", step, p.data());
+    endfunction
+
+    static task automatic flag_expect(string step, bit want, int busy = -1);
+      RingPkt p;
+      ring_packet(8'h00, OP_READ, A_STATUS, 32'h0, p);
+      flag_judge(step, p, want, busy);
+    endtask
+
+    // A CTRL write with a STATUS read right behind it, one idle ring cycle apart
+    static task automatic ctrl_then_status(bit [31:0] ctrl, output RingPkt read);
+      RingPkt write;
+      write = new(8'h00, OP_WRITE, A_CTRL, ctrl);
+      read = new(8'h00, OP_READ, A_STATUS, 32'h0);
+      ring_acquire();
+      ring_drive(write);
+      ring_drive(read);
+      ring_wait(write);
+      ring_wait(read);
+      ring_release();
+      if (write.status() != ST_DONE) fail($sformatf("write of %08x to CTRL answered with status %02x", ctrl, write.status()));
+      else shadow_write(A_CTRL, ctrl);
+    endtask
+
+    // Port cycle of a line still to come, for a play that does not stop before it
+    static function automatic longint port_cycle_ahead(int line);
+      longint c;
+      c = line_port_cycle[last_line_driven];
+      for (int i = last_line_driven + 1; i <= line; i++) c += longint'(stim_mem[i][103:88]);
+      return c;
+    endfunction
+
+    // Let the input go on, if it is stopped, and stop it again before a line
+    static task automatic pause_before(int line);
+      pause_line = line;
+      while (!(paused && last_line_driven == line - 1) && playing) @(posedge line_clock);
+      if (!paused) fail($sformatf("hold_waited: case ended before line %0d", line));
+    endtask
+
+    static task automatic port_idle_wait();
+      int guard;
+      guard = 0;
+      while ((in_row || (offer_prev && !taken_prev)) && guard < 20000) begin
+        @(posedge line_clock);
+        guard++;
+      end
+      repeat (20) @(posedge line_clock);
+    endtask
+
+    // The case marks four subbands at the end of block 1, one at block 3, two at block 5 that lose
+    // at the end of block 6, three at block 8, five at block 10 and two at block 12. The first play
+    // keeps SWAP_HOLD at 0. The second stops the input after each of those block ends and checks
+    // HOLD_WAITED through every rule of its own. It ends with a line reset while rows wait.
+    static task automatic test_hold_waited();
+      RingPkt p;
+      RingPkt next;
+      longint done_at;
+      longint held_from;
+      longint held_to;
+      int entry [$];
+      int frame [$];
+      int block_frames;
+      int rows;
+      load_case("hold_waited", 0);
+      for (int e = 0; e < n_marks; e++)
+        if (marks_mem[e][207:144] != 0) begin
+          entry.push_back(e);
+          frame.push_back(int'(marks_mem[e][239:216]));
+        end
+      block_frames = 16;
+      for (int i = 0; i < n_config; i++)
+        if (config_mem[i][47:32] == A_BLOCK_FRAMES) block_frames = int'(stored_value(A_BLOCK_FRAMES, config_mem[i][31:0]));
+      if (entry.size() != 6 || $countones(marks_mem[entry[0]][207:144]) < 4 ||
+          $countones(marks_mem[entry[1]][207:144]) != 1 || $countones(marks_mem[entry[2]][207:144]) != 2 ||
+          $countones(marks_mem[entry[3]][207:144]) < 3 || $countones(marks_mem[entry[4]][207:144]) < 3 ||
+          entry[3] < entry[2] + 2 || marks_mem[entry[2] + 1][207:144] != 0 ||
+          (marks_mem[entry[2]][207:144] & ~marks_mem[entry[2] + 1][143:80]) != 0) begin
+        fail("hold_waited: case has not the block ends the run needs");
+        return;
+      end
+
+      power_on();
+      check_reset_values();
+      find_clear_offset();
+
+      // SWAP_HOLD at 0 throughout
+      hold_play_setup();
+      play_case(-1, 0);
+      case_end_checks();
+      flag_expect("after the case with SWAP_HOLD at 0", 0, 0);
+
+      hold_play_setup();
+      ready_low_from = first_line_of_frame(frame[0]);
+      fork
+        play_case(-1, 0);
+        begin
+          // Block 1: a first beat waits for coef_ready, the second row and two marks wait behind it
+          pause_before(first_line_of_frame(frame[0] + 1));
+          if (!in_row || row_tap != 0 || coef_ready) fail("hold_waited: no first beat waiting at the end of block 1");
+          flag_expect("rows waiting with SWAP_HOLD at 0", 0, 1);
+          reg_write(A_CTRL, 32'h1);
+          flag_expect("after a CTRL write that leaves SWAP_HOLD at 0", 0, 1);
+          ready_mode = READY_HIGH;
+          port_idle_wait();
+
+          // Block 3: the lone row is going out with coef_ready low when SWAP_HOLD is set
+          ready_low_from = first_line_of_frame(frame[1]);
+          pause_before(first_line_of_frame(frame[1] + 1));
+          if (!in_row || row_tap != 0 || coef_ready || row_sub != lowest_bit(marks_mem[entry[1]][207:144]))
+            fail("hold_waited: the lone row of block 3 is not waiting at the port");
+          reg_write(A_CTRL, 32'h3);
+          flag_expect("SWAP_HOLD set while the only row goes out", 0, 1);
+          ready_mode = READY_HIGH;
+          port_idle_wait();
+          flag_expect("after that row, SWAP_HOLD still 1", 0, 0);
+          reg_write(A_CTRL, 32'h1);
+
+          // Block 5: SWAP_HOLD set in the last frame, once both rows are buffered and before subband 63
+          pause_line = first_line_of_frame(frame[2] + 1);
+          while (last_line_driven < first_line_of_frame(frame[2]) && playing) @(posedge line_clock);
+          held_from = port_cycle_ahead(line_of(frame[2], lowest_bit(marks_mem[entry[2]][207:144], 1))) + BUFFERED_AFTER;
+          held_to = port_cycle_ahead(line_of(frame[2], 63));
+          write_near(A_CTRL, 32'h3, port_cycle_ahead(line_of(frame[2], 40)), p);
+          if (p.write_cycle < held_from || p.write_cycle >= held_to)
+            fail($sformatf("hold_waited: set carried out in cycle %0d, outside %0d to %0d", p.write_cycle, held_from, held_to));
+          rows = row_log.size();
+          pause_before(first_line_of_frame(frame[2] + 1));
+          flag_expect("SWAP_HOLD set with the rows of block 5 waiting", 1, 1);
+          ctrl_then_status(32'h3, p);
+          flag_judge("read right behind a CTRL write that keeps SWAP_HOLD at 1 with the rows waiting", p, 1, 1);
+
+          // Block 6: its losses drop both waiting rows, and the flag stays
+          pause_before(first_line_of_frame(frame[2] + block_frames + 1));
+          if (row_log.size() != rows) fail("hold_waited: a row of block 5 went out under SWAP_HOLD");
+          if (live_marks_exist(line_cycle)) fail("hold_waited: marks of block 5 still stand after their losses");
+          flag_expect("after the losses of block 6 dropped the waiting rows", 1, 0);
+          ring_reset_then_access(4, OP_READ, A_STATUS, 32'h0, OP_READ, A_STATUS, 32'h0, next, done_at);
+          flag_judge("first read after a ring reset", next, 1, 0);
+          reg_write(A_CTRL, 32'h3);
+          flag_expect("after a CTRL write that keeps SWAP_HOLD at 1 with no row waiting", 0, 0);
+
+          // Block 8: rows taken under the standing SWAP_HOLD, then cleared while they wait
+          pause_before(first_line_of_frame(frame[3] + 1));
+          flag_expect("rows of block 8 taken under SWAP_HOLD", 1, 1);
+          rows = row_log.size();
+          ctrl_then_status(32'h1, p);
+          flag_judge("read right behind the CTRL write that clears SWAP_HOLD", p, 0);
+          port_idle_wait();
+          if (row_log.size() != rows + 2) fail($sformatf("hold_waited: %0d rows after the clear, expected 2", row_log.size() - rows));
+          flag_expect("after the held rows went out, a mark still waiting", 0, 1);
+
+          // Block 10: rows wait for coef_ready again with SWAP_HOLD at 0
+          ready_low_from = first_line_of_frame(frame[4]);
+          pause_before(first_line_of_frame(frame[4] + 1));
+          if (!in_row || coef_ready) fail("hold_waited: no beat waiting at the end of block 10");
+          flag_expect("rows of block 10 waiting after the clear", 0, 1);
+          ready_mode = READY_HIGH;
+
+          // Block 12: SWAP_HOLD set before it, then a line reset with its rows waiting
+          pause_before(first_line_of_frame(frame[5] - block_frames + 1));
+          reg_write(A_CTRL, 32'h3);
+          flag_expect("SWAP_HOLD set with no row waiting", 0, 0);
+          pause_before(first_line_of_frame(frame[5] + 1));
+          flag_expect("rows of block 12 taken under SWAP_HOLD", 1, 1);
+          abort_play = 1;
+          pause_line = -1;
+          @(negedge line_clock);
+          assert_line_reset();
+        end
+      join
+      abort_play = 0;
+      ready_low_from = -1;
+      repeat (8) @(negedge line_clock);
+      release_line_reset();
+      access_after_ready(OP_READ, A_STATUS, 32'h0, p);
+      flag_judge("first read after the line reset", p, 0, 0);
+      check_reset_values();
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------------
@@ -3396,6 +3700,7 @@
     forever begin
       @(posedge line_clock);
       Bench::coef_watch(line_cycle);
+      Bench::flag_watch(line_cycle);
     end
   end
 
@@ -3428,6 +3733,7 @@
       "swap_hold": Bench::test_swap_hold();
       "hold_again": Bench::test_hold_again();
       "hold_wrap": Bench::test_hold_wrap();
+      "hold_waited": Bench::test_hold_waited();
       default: fail({"unknown test ", test_name});
     endcase
     finish_bench();
diff --git a/tests/cases/FORMAT.rst b/tests/cases/FORMAT.rst
--- a/tests/cases/FORMAT.rst
+++ b/tests/cases/FORMAT.rst
@@ -73,6 +73,8 @@
      - SWAP_BLOCKS 1 and BLOCK_FRAMES 4 over seven blocks: subband 20 marked at four block ends in a row and subband 45 at the last three, both lost at the next, for the part of run swap_hold that marks a subband again while its row is held
    * - hold_wrap
      - SWAP_BLOCKS 1 and BLOCK_FRAMES 4 over 259 blocks: subband 40 marked alone at the first block end, then subbands 8, 24 and 40 at every block end, so the sequence number wraps; the reference is zero from block 2, so the taps stop in frame 15 and block 4 loops 255 times
+   * - hold_waited
+     - SWAP_BLOCKS 1 and BLOCK_FRAMES 4 over 14 blocks: four subbands marked at the end of block 1, one alone at block 3, two at block 5 that both lose at block 6, then three at block 8, five at block 10 and two at block 12, every marked subband losing the block after, for the part hold_waited of run swap_hold; it reads ID and CTRL at the end
    * - sat_energy, sat_errors, sat_rows, sat_retrains
      - the block energies at their clamp, and INPUT_ERRORS, ROWS_SENT and RETRAINS driven past 0xFFFF, for run saturate; the last three loop, as does hold_wrap
    * - taps4/
@@ -89,7 +91,7 @@
 
 The model does not see coef_ready, so rows.hex lists a marked subband's row after every one of its accepted samples from the mark on.
 The list stops before the decision that cancels the mark, or when the window runs out, and a new mark of the subband starts it again.
-The window is 64 frames in backpressure, adapt_off, swap_hold, hold_again and hold_wrap and 16 frames in the other cases, so a testbench that holds coef_ready low or sets SWAP_HOLD for long should do it in those five.
+The window is 64 frames in backpressure, adapt_off, swap_hold, hold_again, hold_wrap and hold_waited and 16 frames in the other cases, so a testbench that holds coef_ready low or sets SWAP_HOLD for long should do it in those six.
 
 A marks.hex record is written for every block in which at least one block-end sample was accepted.
 The cancel field has a bit for every loss or retrain decision, whether or not the subband was marked at that time, and a retrain also sets its cancel bit.
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -462,7 +462,7 @@
 
 def test_reset_values():
     model = hn.HearNet()
-    assert model.read(hn.ID)[0] == 0x484E0002
+    assert model.read(hn.ID)[0] == 0x484E0003
     assert model.read(hn.CTRL)[0] == 1
     assert model.read(hn.DECIDE)[0] == 0x00C00242
     assert model.read(hn.STEP)[0] == 0x61
@@ -483,6 +483,19 @@
     assert held.read(hn.CTRL)[0] == 1
 
 
+def test_hold_waited_known_only_with_swap_hold_clear():
+    model = hn.HearNet()
+    model.write(hn.CTRL, 3)
+    assert model.read(hn.STATUS) == (1, 0xFFFFFFF3)
+    model.write(hn.CTRL, 2)
+    assert model.read(hn.STATUS) == (1, 0xFFFFFFF3)
+    model.write(hn.CTRL, 1)
+    assert model.read(hn.STATUS) == (1, 0xFFFFFFFB)
+    model.write(hn.CTRL, 3)
+    model.reset()
+    assert model.read(hn.STATUS) == (1, 0xFFFFFFFB)
+
+
 # Marks and snapshots
 
 def test_mark_sequence_and_rows():
@@ -526,10 +539,11 @@
 WIDTHS = {"config.hex": 12, "stim.hex": 26, "midwrites.hex": 16, "verdict.hex": 8, "rows.hex": 80,
           "marks.hex": 64, "summary.hex": 8, "stats.hex": 72, "loop.hex": 20, "reads.hex": 28}
 CASE_NAMES = ["workload", "errors", "swap_r1", "backpressure", "retrain", "frames12", "adapt_off", "snapshot",
-              "swap_hold", "hold_again"]
+              "swap_hold", "hold_again", "hold_waited"]
 LOOP_NAMES = ["sat_errors", "sat_rows", "sat_retrains", "hold_wrap"]
 EXTRA_FILES = {"snapshot": {"stats.hex"}, "sat_energy": {"reads.hex"}, "swap_hold": {"reads.hex"},
-               "hold_again": {"reads.hex"}, **{name: {"loop.hex", "reads.hex"} for name in LOOP_NAMES}}
+               "hold_again": {"reads.hex"}, "hold_waited": {"reads.hex"},
+               **{name: {"loop.hex", "reads.hex"} for name in LOOP_NAMES}}
 
 
 def read_words(folder, name, file):
