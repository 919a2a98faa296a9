diff --git a/design.json b/design.json
index abb3633..8b6dca6 100644
--- a/design.json
+++ b/design.json
@@ -35,7 +35,7 @@
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=errors", "+test=swap_r1", "+test=backpressure", "+test=retrain",
                  "+test=frames12", "+test=adapt_off", "+test=ring", "+test=reset_line", "+test=reset_ring",
-                 "+test=scan_mode"]
+                 "+test=scan_mode", "+test=swap_hold"]
   },
   "spec": "doc/interface.rst",
   "model": "model/hearnet_model.py",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0328e26..6236fb2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -723,9 +723,48 @@ def case_sat_retrains():
     return case
 
 
+def case_swap_hold():
+    case = Case("swap_hold", 13, window=64)
+    rng = case.rng
+    channels = channels_for(rng)
+    case.write(hn.BLOCK_FRAMES, 4)
+    case.write(hn.DECIDE, 0x00C00232)
+
+    # Blocks in which each subband wins; with SWAP_BLOCKS 3 a mark needs three wins in a row,
+    # and a subband that wins the two blocks after its mark keeps it through both block ends.
+    wins = {63: {0, 1, 2}, 5: {1, 2, 3, 4}, 9: {1, 2, 3, 4}, 17: {1, 2, 3}, 33: {1, 2, 3, 4, 5},
+            40: {2, 3, 4, 5, 6}, 50: {2, 3, 4, 5, 6}, 41: {2, 3, 4, 5}, 20: {4, 5, 6}, 30: {4, 5, 6}}
+    retrain_block = 5
+
+    # Subband 41 follows its reference two samples back from 22 samples before the retrain block
+    # ends, so c(2) crosses 192 there and not before. Before it wins, the residual is only a sign,
+    # with no energy, so that those blocks are losses.
+    correlated_from = 4 * retrain_block + 4 - 22
+
+    def residual(subband, rx, res):
+        frame = 4 * case.block + case.frame
+        if subband == 41 and correlated_from <= frame < 4 * retrain_block + 4:
+            past = channels[41].past[2]
+            if case.block in wins[41]:
+                return (hn.sat_12(3 * past[0] >> 1), hn.sat_12(3 * past[1] >> 1))
+            return (-1 if past[0] < 0 else 1, -1 if past[1] < 0 else 1)
+        return loud_noise(rng) if case.block in wins.get(subband, ()) else (0, 0)
+
+    case.blocks(9, channels, residual)
+    case.read(hn.ID, hn.CTRL, *COUNTERS)
+
+    marks = case.per_block(hn.MARK)
+    expect(marks == {2: [63], 3: [5, 9, 17, 33], 4: [40, 41, 50], 6: [20, 30]}, case, f"marks {marks}")
+    retrains = case.per_block(hn.RETRAIN)
+    expect(retrains == {retrain_block: [41]}, case, f"retrains {retrains}")
+    losses = {block: set(subbands) for block, subbands in case.per_block(hn.LOSS).items()}
+    expect({17} <= losses[4] and {5, 9} <= losses[5] and {33} <= losses[6], case, "losses of marked subbands")
+    return case
+
+
 BUILDERS = [case_workload, case_errors, case_swap_r1, case_backpressure, case_retrain,
             case_frames12, case_adapt_off, case_snapshot, case_sat_energy, case_sat_errors, case_sat_rows,
-            case_sat_retrains]
+            case_sat_retrains, case_swap_hold]
 
 
 def build(folder, quiet=False, taps=8):
diff --git a/model/hearnet_model.py b/model/hearnet_model.py
index add150d..cbbd1bc 100644
--- a/model/hearnet_model.py
+++ b/model/hearnet_model.py
@@ -22,8 +22,11 @@ RETRAINS = 0x0028
 SNAP_CTRL = 0x0040
 SNAP_DATA = 0x0060
 
-ID_VALUE = 0x484E0001
+ID_VALUE = 0x484E0002
 CTRL_RESET = 0x00000001
+CTRL_MASK = 0x00000003
+ADAPT_EN = 0x1
+SWAP_HOLD = 0x2
 BLOCK_FRAMES_RESET = 16
 DECIDE_RESET = 0x00C00242
 STEP_RESET = 0x00000061
@@ -411,7 +414,8 @@ class HearNet:
     def write(self, address, data):
         data &= 0xFFFFFFFF
         if address == CTRL:
-            self.ctrl = data & 1
+            # SWAP_HOLD only delays rows at the coefficient port, which the model does not see
+            self.ctrl = data & CTRL_MASK
         elif address == BLOCK_FRAMES:
             self.block_frames = min(max(data & 0x7F, 4), 64)
         elif address == DECIDE:
@@ -539,7 +543,7 @@ class HearNet:
         sub.power = power_update(sub.power, reference_power(x))
         r_value, sh = normalise(sub.power, sub.step)
         g = normalised_error(e, r_value, sh)
-        sub.coefs = update_taps(sub.coefs, g, window, self.ctrl & 1)
+        sub.coefs = update_taps(sub.coefs, g, window, self.ctrl & ADAPT_EN)
 
         self.update_stats(sub.stats, result, window, d, r, e)
         if result.last:
diff --git a/tb/hearnet_tb.sv b/tb/hearnet_tb.sv
index b55c9eb..c585652 100644
--- a/tb/hearnet_tb.sv
+++ b/tb/hearnet_tb.sv
@@ -25,6 +25,11 @@ module hearnet_tb;
   // The input stage needs a few cycles before a sample is seen inside (three or four, plus the slot).
   localparam int HOLD_SLACK = 5;
 
+  // A ring write is carried out 10 or 11 line cycles after the ring edge that takes its last byte, as
+  // the SWAP_HOLD clears of run swap_hold show. The bench allows one cycle more on either side.
+  localparam int WRITE_MIN = 9;
+  localparam int WRITE_SLACK = 12;
+
   // Case storage
   localparam int STIM_MAX = 1 << 17;
   localparam int ROWS_MAX = 1 << 16;
@@ -47,7 +52,8 @@ module hearnet_tb;
   localparam bit [15:0] A_SNAP_CTRL = 16'h0040;
   localparam bit [15:0] A_SNAP_DATA = 16'h0060;
 
-  localparam bit [31:0] ID_VALUE = 32'h484E_0001;
+  localparam bit [31:0] ID_VALUE = 32'h484E_0002;
+  localparam bit [31:0] CTRL_MASK = 32'h0000_0003;
   localparam bit [31:0] DECIDE_RESET = 32'h00C0_0242;
   localparam bit [31:0] STEP_RESET = 32'h0000_0061;
 
@@ -273,8 +279,11 @@ module hearnet_tb;
     bit [7:0] in_bytes [9];
     bit [7:0] out_bytes [9];
     longint start_cycle;
+    longint last_line;
     bit done;
     bit lost;
+    bit cut;
+    bit hold_change;
 
     function new(bit [7:0] hop, bit [7:0] op, bit [15:0] addr, bit [31:0] data, bit [7:0] status = 8'h00);
       in_bytes[0] = hop;
@@ -288,8 +297,11 @@ module hearnet_tb;
       in_bytes[8] = data[7:0];
       for (int i = 0; i < 9; i++) out_bytes[i] = 8'h00;
       start_cycle = -1;
+      last_line = -1;
       done = 0;
       lost = 0;
+      cut = 0;
+      hold_change = 0;
     endfunction
 
     function bit [7:0] status();
@@ -346,6 +358,7 @@ module hearnet_tb;
   longint retrain_count = 0;
   bit locked_model = 0;
   int last_frame_of [SUBBANDS];
+  int input_frame = -1;
   longint sample_cycle_q [SUBBANDS][$];
   int sample_frame_q [SUBBANDS][$];
   bit hold_active = 0;
@@ -391,6 +404,24 @@ module hearnet_tb;
   int lat_ready_low = 0;
   longint port_last_high = -1000;
 
+  // SWAP_HOLD as the bench's own CTRL writes left it: the value before and after the last change,
+  // and the line cycles within which that write was carried out
+  bit swap_hold_before = 0;
+  bit swap_hold_after = 0;
+  longint swap_hold_lo = 0;
+  longint swap_hold_hi = -1;
+  int swap_hold_clear_frame = -1;
+
+  // Rows as they went out, for the swap hold run
+  typedef struct {
+    longint first;
+    longint last;
+    int sub;
+    int seq;
+    bit swap_last;
+  } row_record_t;
+  row_record_t row_log [$];
+
   // Second row after a block end, which must follow the first without a gap
   bit chain_armed = 0;
   bit chain_due = 0;
@@ -420,6 +451,7 @@ module hearnet_tb;
   bit playing = 0;
   bit pause_req = 0;
   bit paused = 0;
+  int pause_line = -1;
   bit abort_play = 0;
   int midwrites_done = 0;
   bit midwrite_needs_swap = 0;
@@ -628,6 +660,7 @@ module hearnet_tb;
       pkt.out_bytes[byte_index] = ring_out_data;
       if (byte_index == 8) begin
         ring_judge(pkt);
+        if (pkt.hold_change && pkt.out_bytes[2] != ST_DONE && pkt.out_bytes[2] != ST_BUSY) swap_hold_undo();
         pkt.done = 1;
         ring_flight.delete(slot);
       end
@@ -637,6 +670,7 @@ module hearnet_tb;
     // or released with byte release_at
     static task automatic ring_drive(RingPkt p, int reset_at = -1, int release_at = -1);
       ring_driving = 1;
+      p.cut = (reset_at >= 0 && reset_at <= 8) || (release_at >= 0 && release_at <= 8);
       for (int i = 0; i < 9; i++) begin
         @(negedge ring_clock);
         if (i == reset_at) rst_ring_n = 1'b0;
@@ -648,6 +682,9 @@ module hearnet_tb;
         ring_in_frame = (i == 0);
         ring_in_data = p.in_bytes[i];
       end
+      @(posedge ring_clock);
+      p.last_line = line_cycle;
+      swap_hold_note(p);
       @(negedge ring_clock);
       ring_in_frame = 1'b0;
       ring_in_data = rnd() & 8'hFF;
@@ -687,6 +724,37 @@ module hearnet_tb;
       ring_release();
     endtask
 
+    // SWAP_HOLD
+
+    // A CTRL write for this node that changes SWAP_HOLD, seen as its last byte is taken
+    static function automatic void swap_hold_note(RingPkt p);
+      bit value;
+      if (p.cut || rst_ring_n !== 1'b1 || rst_line_n !== 1'b1) return;
+      if (p.in_bytes[0] != 8'h00 || p.in_bytes[1] != OP_WRITE || {p.in_bytes[3], p.in_bytes[4]} != A_CTRL) return;
+      value = p.in_bytes[8][1];
+      if (value == swap_hold_after) return;
+      if (p.last_line + WRITE_MIN <= swap_hold_hi) fail("two CTRL writes changed SWAP_HOLD within one write window");
+      p.hold_change = 1;
+      swap_hold_before = swap_hold_after;
+      swap_hold_after = value;
+      swap_hold_lo = p.last_line + WRITE_MIN;
+      swap_hold_hi = p.last_line + WRITE_SLACK;
+      if (!value) swap_hold_clear_frame = input_frame;
+    endfunction
+
+    // The write was answered without being done
+    static function automatic void swap_hold_undo();
+      swap_hold_after = swap_hold_before;
+      swap_hold_hi = -1;
+    endfunction
+
+    // SWAP_HOLD in line cycle c, or 2 while the last change may or may not have been made
+    static function automatic int swap_hold_at(longint c);
+      if (c > swap_hold_hi) return swap_hold_after;
+      if (c <= swap_hold_lo) return swap_hold_before;
+      return 2;
+    endfunction
+
     // Registers
 
     static function automatic void shadow_reset();
@@ -699,7 +767,7 @@ module hearnet_tb;
 
     static function automatic bit [31:0] stored_value(bit [15:0] addr, bit [31:0] data);
       case (addr)
-        A_CTRL: return data & 32'h1;
+        A_CTRL: return data & CTRL_MASK;
         A_BLOCK_FRAMES: return data[6:0] < 4 ? 32'd4 : (data[6:0] > 64 ? 32'd64 : {25'd0, data[6:0]});
         A_DECIDE: return data & 32'h03FF_03FF;
         A_STEP: return data & 32'h0000_00FF;
@@ -806,6 +874,13 @@ module hearnet_tb;
         sample_frame_q[s].delete();
       end
       hold_active = 0;
+      swap_hold_before = 0;
+      swap_hold_after = 0;
+      swap_hold_lo = 0;
+      swap_hold_hi = -1;
+      swap_hold_clear_frame = -1;
+      input_frame = -1;
+      row_log.delete();
       seq_count = 0;
       seq_counted_frame = -1;
       marks_total = 0;
@@ -890,6 +965,7 @@ module hearnet_tb;
       if (!marks_at_frame.exists(case_frame(frame))) return;
       e = marks_at_frame[case_frame(frame)];
       if (marks_mem[e][207:144] == 0) return;
+      if (swap_hold_at(p) != 0) return;
       clean = !in_row && !(offer_prev && !taken_prev) && !maybe_open();
       foreach (marks[i])
         if (marks[i].cycle < hold_start && mark_live(marks[i], p)) clean = 0;
@@ -950,6 +1026,7 @@ module hearnet_tb;
           acc_count++;
           locked_model = 1;
           last_frame_of[sub] = frame;
+          input_frame = frame;
           sample_cycle_q[sub].push_back(p);
           sample_frame_q[sub].push_back(frame);
           if (v[29] && sub == 0) begin
@@ -1134,6 +1211,12 @@ module hearnet_tb;
           while (pause_req) @(negedge line_clock);
           paused = 0;
         end
+        if (i == pause_line) begin
+          stop_input();
+          paused = 1;
+          while (pause_line == i) @(negedge line_clock);
+          paused = 0;
+        end
 
         // coef_ready schedule
         if (i == early_low_from) ready_mode = READY_LOW;
@@ -1204,8 +1287,8 @@ module hearnet_tb;
       busy_known = !maybe_open();
       busy_want = live_marks_exist(line_cycle);
       foreach (marks[i]) begin
-        if (!mark_live(marks[i], line_cycle)) continue;
-        if (ready_always_high && (last_frame_of[marks[i].sub] - marks[i].frame) > 8)
+        if (!mark_live(marks[i], line_cycle) || swap_hold_after) continue;
+        if (ready_always_high && (last_frame_of[marks[i].sub] - max_int(marks[i].frame, swap_hold_clear_frame)) > 8)
           fail($sformatf("subband %0d marked in frame %0d was never sent", marks[i].sub, marks[i].frame));
       end
       reg_read(A_STATUS, value);
@@ -1239,6 +1322,8 @@ module hearnet_tb;
       end
 
       // Swap latency. Nothing earlier waits at the port, so the bound holds whatever coef_ready does.
+      // It is not judged once SWAP_HOLD may have stood.
+      if (lat_pending && swap_hold_at(n) != 0) lat_pending = 0;
       if (lat_pending && n > lat_start) begin
         if (!coef_ready) lat_ready_ok = 0;
         if (coef_valid && !(offer_prev && !taken_prev)) begin
@@ -1265,7 +1350,7 @@ module hearnet_tb;
       // The second buffered row follows the first as soon as its last beat is taken
       if (chain_due) begin
         chain_due = 0;
-        if (mark_live(chain_next, n) && chain_next.cancel_cycle < 0 && !hold_active &&
+        if (mark_live(chain_next, n) && chain_next.cancel_cycle < 0 && !hold_active && swap_hold_at(n - 1) == 0 &&
             n >= chain_next.cycle + BUFFERED_AFTER) begin
           chain_checked++;
           if (!coef_valid)
@@ -1296,6 +1381,10 @@ module hearnet_tb;
       cmd_prev = coef_cmd;
     endfunction
 
+    static function automatic int max_int(int a, int b);
+      return a > b ? a : b;
+    endfunction
+
     static function automatic string ready_text(bit seen_high, string low_text);
       return seen_high ? "" : low_text;
     endfunction
@@ -1332,7 +1421,10 @@ module hearnet_tb;
       end
       if (last != (tap == TAPS - 1)) fail($sformatf("row_last %0d on tap %0d", last, tap));
       if (swap_last && !last) fail("swap_last on a beat other than the row's last");
-      if (tap == TAPS - 1) swap_last_check(n, swap_last);
+      if (tap == TAPS - 1) begin
+        swap_last_check(n, swap_last);
+        if (row_log.size() > 0) row_log[$].swap_last = swap_last;
+      end
     endfunction
 
     static function automatic void row_start(longint n, int sub, int seq);
@@ -1346,6 +1438,10 @@ module hearnet_tb;
       row_taps = '0;
       if (hold_active && n > hold_start + HOLD_SLACK)
         fail($sformatf("row of subband %0d started in a block's last frame before subband 63", sub));
+      if (swap_hold_at(n - 1) == 1)
+        fail($sformatf("row of subband %0d started while SWAP_HOLD stood (changed by a write in line cycles %0d to %0d)",
+                       sub, swap_hold_lo, swap_hold_hi));
+      row_log.push_back('{first: n, last: -1, sub: sub, seq: seq, swap_last: 0});
       lo = -1;
       lo_seq = 0;
       row_cands = 0;
@@ -1398,6 +1494,7 @@ module hearnet_tb;
       bit [31:0] key;
       in_row = 0;
       rows_sent++;
+      if (row_log.size() > 0) row_log[$].last = n;
       if (chain_armed) begin
         chain_armed = 0;
         chain_due = row_sub == chain_first;
@@ -1836,9 +1933,9 @@ module hearnet_tb;
 
       // Writable fields, clamps and unused bits
       reg_write(A_CTRL, 32'hFFFF_FFFF);
-      reg_expect(A_CTRL, 32'h1);
+      reg_expect(A_CTRL, 32'h3);
       reg_write(A_CTRL, 32'hFFFF_FFFE);
-      reg_expect(A_CTRL, 32'h0);
+      reg_expect(A_CTRL, 32'h2);
       reg_write(A_CTRL, 32'h1);
       reg_expect(A_CTRL, 32'h1);
       begin
@@ -2496,6 +2593,553 @@ module hearnet_tb;
       check_reset_values();
     endtask
 
+    // Swap hold run
+
+    // Port cycle of a line, for a play that has not stopped since its first line
+    static function automatic longint port_cycle_due(int line);
+      longint c;
+      c = line_port_cycle[0];
+      for (int i = 1; i <= line; i++) c += longint'(stim_mem[i][103:88]);
+      return c;
+    endfunction
+
+    // First row of a subband offered after a cycle, as an index into row_log
+    static function automatic int row_after(int sub, longint after);
+      foreach (row_log[i])
+        if (row_log[i].sub == sub && row_log[i].first > after) return i;
+      return -1;
+    endfunction
+
+    static function automatic int lowest_bit(bit [63:0] bits, int skip = 0);
+      for (int s = 0; s < SUBBANDS; s++)
+        if (bits[s]) begin
+          if (skip == 0) return s;
+          skip--;
+        end
+      return -1;
+    endfunction
+
+    // A write whose last byte is taken at line cycle target or a few cycles later
+    static task automatic write_near(bit [15:0] addr, bit [31:0] data, longint target, output RingPkt p);
+      ring_acquire();
+      @(posedge ring_clock);
+      while (line_cycle + longint'(360.0 / line_period) < target) @(posedge ring_clock);
+      p = new(8'h00, OP_WRITE, addr, data);
+      ring_drive(p);
+      ring_wait(p);
+      ring_release();
+      if (p.status() != ST_DONE) fail($sformatf("write of %08x to %04x answered with status %02x", data, addr, p.status()));
+      else shadow_write(addr, data);
+    endtask
+
+    // A ring access whose last byte arrives at the first ring edge after the line side is ready
+    static task automatic access_after_ready(bit [7:0] op, bit [15:0] addr, bit [31:0] data, output RingPkt p);
+      realtime ready_time;
+      ready_time = line_release_time + clear_offset * line_period;
+      ring_acquire();
+      @(posedge ring_clock);
+      while ($realtime + 360.0 <= ready_time) @(posedge ring_clock);
+      p = new(8'h00, op, addr, data);
+      ring_drive(p);
+      ring_wait(p);
+      ring_release();
+      if (p.status() != ST_DONE)
+        fail($sformatf("%s in the first ring cycle after ready answered with status %02x", p.text(), p.status()));
+      else if (op == OP_WRITE) shadow_write(addr, data);
+    endtask
+
+    // Line reset, configuration, then the input is started at one phase to the release, so that
+    // the rows of every play go out in the same cycles from the first line. A delay in steps of
+    // eight cycles moves the ring edges against the rows.
+    static task automatic hold_play_setup(int delay = 0);
+      line_reset_pulse();
+      wait_ready();
+      for (int i = 0; i < n_config; i++) reg_write(config_mem[i][47:32], config_mem[i][31:0]);
+      do @(negedge line_clock); while (((line_cycle - line_release_cycle) % 8) != 0);
+      repeat (8 * delay) @(negedge line_clock);
+      arm_watchdog(200000.0 * line_period);
+      last_line_driven = -1;
+      playing = 1;
+    endtask
+
+    // CTRL against writes that must leave SWAP_HOLD alone: other registers, read-only and unmapped
+    // addresses, a read with data, and packets that are not for this node. The data has bit 1
+    // opposite to SWAP_HOLD.
+    static task automatic hold_other_writes(bit [31:0] ctrl);
+      RingPkt p;
+      bit [31:0] fill;
+      fill = ctrl[1] ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
+      if (ctrl[1]) begin
+        reg_write(A_BLOCK_FRAMES, 32'd16);
+        reg_expect(A_CTRL, ctrl);
+        reg_write(A_DECIDE, DECIDE_RESET & ~32'h2);
+        reg_expect(A_CTRL, ctrl);
+        reg_write(A_DECIDE, DECIDE_RESET);
+        reg_write(A_STEP, STEP_RESET);
+        reg_expect(A_CTRL, ctrl);
+        reg_write(A_SNAP_CTRL, 32'h0);
+        reg_expect(A_CTRL, ctrl);
+      end else begin
+        reg_write(A_BLOCK_FRAMES, 32'd18);
+        reg_expect(A_CTRL, ctrl);
+        reg_write(A_BLOCK_FRAMES, 32'd16);
+        reg_write(A_DECIDE, DECIDE_RESET);
+        reg_expect(A_CTRL, ctrl);
+        reg_write(A_STEP, STEP_RESET | 32'h2);
+        reg_expect(A_CTRL, ctrl);
+        reg_write(A_STEP, STEP_RESET);
+        reg_write(A_SNAP_CTRL, 32'h2);
+        reg_expect(A_CTRL, ctrl);
+        reg_write(A_SNAP_CTRL, 32'h0);
+      end
+      reg_write(A_ID, fill, ST_BAD_ADDR);
+      reg_write(A_STATUS, fill, ST_BAD_ADDR);
+      reg_write(A_CTRL + 16'h2, fill, ST_BAD_ADDR);
+      reg_write(16'h0084, fill, ST_BAD_ADDR);
+      reg_expect(A_CTRL, ctrl);
+      ring_packet(8'h00, OP_READ, A_CTRL, fill, p);
+      if (p.status() != ST_DONE || p.data() != ctrl)
+        fail($sformatf("read of CTRL with data %08x gave status %02x data %08x", fill, p.status(), p.data()));
+      ring_packet(8'h01, OP_WRITE, A_CTRL, fill, p);
+      ring_packet(8'h00, OP_WRITE_RESP, A_CTRL, fill, p);
+      reg_expect(A_CTRL, ctrl);
+    endtask
+
+    // ID, CTRL's reset value and both of its bits
+    static task automatic hold_registers();
+      reg_expect(A_ID, ID_VALUE);
+      check_reset_values();
+      reg_write(A_CTRL, 32'h2);
+      reg_expect(A_CTRL, 32'h2);
+      reg_write(A_CTRL, 32'h3);
+      reg_expect(A_CTRL, 32'h3);
+      reg_write(A_CTRL, 32'h1);
+      reg_expect(A_CTRL, 32'h1);
+      reg_write(A_CTRL, 32'hFFFF_FFFF);
+      reg_expect(A_CTRL, 32'h3);
+      hold_other_writes(32'h3);
+      reg_write(A_CTRL, 32'hFFFF_FFFD);
+      reg_expect(A_CTRL, 32'h1);
+      hold_other_writes(32'h1);
+      reg_write(A_CTRL, 32'h0);
+      reg_expect(A_CTRL, 32'h0);
+      reg_write(A_CTRL, 32'h1);
+      check_reset_values();
+    endtask
+
+    // Two plays without SWAP_HOLD give the cycles of the direct row and of the first buffered row,
+    // counted from the block's last sample. In the second, writes that must not set SWAP_HOLD are
+    // carried out close to both.
+    static task automatic hold_reference(int line_direct, int line_buffered, int stop_line, int sub_direct,
+                                         int sub_buffered, output longint lat_direct, output longint lat_buffered);
+      RingPkt p;
+      int row;
+      longint end_direct;
+      longint end_buffered;
+      lat_direct = -1;
+      lat_buffered = -1;
+      for (int pass = 0; pass < 2; pass++) begin
+        hold_play_setup();
+        fork
+          play_case(stop_line, 0);
+          if (pass == 1) begin
+            while (last_line_driven < 0) @(posedge line_clock);
+            write_near(A_SNAP_CTRL, 32'h3E, port_cycle_due(line_direct) + lat_direct - 8, p);
+            write_near(A_CTRL, 32'h1, port_cycle_due(line_buffered) + lat_buffered - 8, p);
+          end
+        join
+        case_end_checks(0);
+        end_direct = line_port_cycle[line_direct];
+        end_buffered = line_port_cycle[line_buffered];
+        row = row_after(sub_direct, end_direct);
+        if (row < 0) begin
+          fail($sformatf("swap_hold: no row of subband %0d after the block end at line cycle %0d", sub_direct, end_direct));
+          return;
+        end
+        if (pass == 0) lat_direct = row_log[row].first - end_direct;
+        else if (row_log[row].first - end_direct != lat_direct)
+          fail($sformatf("swap_hold: row of subband %0d offered %0d cycles after its block end, %0d without the writes",
+                         sub_direct, row_log[row].first - end_direct, lat_direct));
+        row = row_after(sub_buffered, end_buffered);
+        if (row < 0 || row + 1 >= row_log.size()) begin
+          fail($sformatf("swap_hold: no two rows after the block end at line cycle %0d", end_buffered));
+          return;
+        end
+        if (pass == 0) lat_buffered = row_log[row].first - end_buffered;
+        else if (row_log[row].first - end_buffered != lat_buffered)
+          fail($sformatf("swap_hold: row of subband %0d offered %0d cycles after its block end, %0d without the writes",
+                         sub_buffered, row_log[row].first - end_buffered, lat_buffered));
+        if (row_log[row + 1].first != row_log[row].last + 1)
+          fail($sformatf("swap_hold: row of subband %0d did not follow the buffered row before it", row_log[row + 1].sub));
+      end
+      $display("swap_hold: direct row %0d cycles and buffered row %0d cycles after the block's last sample", lat_direct,
+               lat_buffered);
+    endtask
+
+    // SWAP_HOLD set by a write whose last byte is taken at offsets from SWEEP_FIRST to SWEEP_LAST
+    // cycles from the cycle in which the direct row, and then the first buffered row, would be
+    // offered. Each row must either start in that cycle and be completed, or wait until the clear
+    // that follows, and then be offered two cycles after the clear's write cycle. When the first
+    // buffered row starts, the second one, due right after it, is judged the same way. The clears
+    // give the write latency, against which every set is then judged.
+    static task automatic hold_sweep(int line_direct, int line_buffered, int stop_line, int sub_direct, int sub_first,
+                                     int sub_second, longint lat_direct, longint lat_buffered);
+      localparam int SWEEP_FIRST = -18;
+      localparam int SWEEP_LAST = 4;
+      string kinds [3];
+      longint latency [$];
+      longint offset [3][$];
+      bit started [3][$];
+      longint lat_min;
+      longint lat_max;
+      bit seen [3][2];
+      kinds = '{"direct", "first buffered", "second buffered"};
+      for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step++) begin
+        RingPkt set_direct;
+        RingPkt clear_direct;
+        RingPkt set_buffered;
+        RingPkt clear_buffered;
+        longint due_direct;
+        longint due_buffered;
+        int row;
+        int next;
+        hold_play_setup((step - SWEEP_FIRST) % 5);
+        fork
+          play_case(stop_line, 0);
+          begin
+            while (last_line_driven < 0) @(posedge line_clock);
+            due_direct = port_cycle_due(line_direct) + lat_direct;
+            due_buffered = port_cycle_due(line_buffered) + lat_buffered;
+            write_near(A_CTRL, 32'h3, due_direct + step, set_direct);
+            write_near(A_CTRL, 32'h1, line_cycle, clear_direct);
+            write_near(A_CTRL, 32'h3, due_buffered + step, set_buffered);
+            write_near(A_CTRL, 32'h1, line_cycle, clear_buffered);
+          end
+        join
+        case_end_checks(0);
+
+        // Direct row
+        row = row_after(sub_direct, line_port_cycle[line_direct]);
+        if (row < 0) begin
+          fail($sformatf("swap_hold: no row of subband %0d in the pass with offset %0d", sub_direct, step));
+          continue;
+        end
+        offset[0].push_back(set_direct.last_line - due_direct);
+        started[0].push_back(row_log[row].first == due_direct);
+        if (row_log[row].first < due_direct)
+          fail($sformatf("swap_hold: row of subband %0d offered at %0d, before its cycle %0d", sub_direct,
+                         row_log[row].first, due_direct));
+        else if (row_log[row].first > due_direct)
+          latency.push_back(row_log[row].first - 2 - clear_direct.last_line);
+        if (row_log[row].last != row_log[row].first + TAPS - 1)
+          fail($sformatf("swap_hold: row of subband %0d offered at %0d not sent back to back", sub_direct, row_log[row].first));
+
+        // Buffered rows: the first starts in its cycle or waits, the second waits in either case
+        row = row_after(sub_first, line_port_cycle[line_buffered]);
+        next = row_after(sub_second, line_port_cycle[line_buffered]);
+        if (row < 0 || next < 0) begin
+          fail($sformatf("swap_hold: subbands %0d and %0d were not both sent in the pass with offset %0d", sub_first,
+                         sub_second, step));
+          continue;
+        end
+        offset[1].push_back(set_buffered.last_line - due_buffered);
+        started[1].push_back(row_log[row].first == due_buffered);
+        if (row_log[row].first < due_buffered)
+          fail($sformatf("swap_hold: row of subband %0d offered at %0d, before its cycle %0d", sub_first,
+                         row_log[row].first, due_buffered));
+        else if (row_log[row].first > due_buffered)
+          latency.push_back(row_log[row].first - 2 - clear_buffered.last_line);
+        if (row_log[row].last != row_log[row].first + TAPS - 1)
+          fail($sformatf("swap_hold: row of subband %0d offered at %0d not sent back to back", sub_first, row_log[row].first));
+        if (row_log[row].first > due_buffered && row_log[next].first != row_log[row].last + 1)
+          fail($sformatf("swap_hold: row of subband %0d did not follow subband %0d after the clear", sub_second, sub_first));
+        if (row_log[row].first == due_buffered) begin
+          offset[2].push_back(set_buffered.last_line - (row_log[row].last + 1));
+          started[2].push_back(row_log[next].first == row_log[row].last + 1);
+          if (!started[2][$]) latency.push_back(row_log[next].first - 2 - clear_buffered.last_line);
+        end
+        $display("swap_hold: set's last byte %0d and %0d cycles from the rows' cycles: direct row %s, buffered rows %s",
+                 offset[0][$], offset[1][$], started[0][$] ? "started" : "held",
+                 !started[1][$] ? "held" : started[2][$] ? "both started" : "first started");
+      end
+
+      // Write latency from the clears
+      if (latency.size() == 0) begin
+        fail("swap_hold: no row was released by a clear");
+        return;
+      end
+      lat_min = latency[0];
+      lat_max = latency[0];
+      foreach (latency[i]) begin
+        if (latency[i] < lat_min) lat_min = latency[i];
+        if (latency[i] > lat_max) lat_max = latency[i];
+      end
+      $display("swap_hold: %0d clears carried out %0d to %0d line cycles after their last byte", latency.size(), lat_min, lat_max);
+      if (lat_min < WRITE_MIN || lat_max > WRITE_SLACK)
+        fail($sformatf("swap_hold: clears carried out %0d to %0d cycles after their last byte, outside %0d to %0d",
+                       lat_min, lat_max, WRITE_MIN, WRITE_SLACK));
+
+      // Each set against the same latency: a row may start in its cycle only if the write can have been
+      // carried out in the cycle before it or later, and must start there if the write surely was
+      seen = '{'{0, 0}, '{0, 0}, '{0, 0}};
+      for (int kind = 0; kind < 3; kind++)
+        foreach (offset[kind][i]) begin
+          seen[kind][started[kind][i]] = 1;
+          if (started[kind][i] && offset[kind][i] + lat_max < -1)
+            fail($sformatf("swap_hold: %s row started although the set's last byte came %0d cycles before its cycle",
+                           kinds[kind], -offset[kind][i]));
+          if (!started[kind][i] && offset[kind][i] + lat_min > -1)
+            fail($sformatf("swap_hold: %s row held although the set's last byte came %0d cycles after its cycle",
+                           kinds[kind], offset[kind][i]));
+        end
+      if (!seen[0][0] || !seen[0][1] || !seen[1][0] || !seen[1][1])
+        fail("swap_hold: the sweep did not reach both outcomes for the direct and the first buffered row");
+    endtask
+
+    // SWAP_HOLD set during the block-end hold of a block end with four marks: two rows are taken, the
+    // other marks wait, a further block end adds marks and cancels one. With the input stopped, a ring
+    // reset leaves SWAP_HOLD set, and the access in the first ring cycle after a second ring reset
+    // clears it: the two rows go out back to back with the sequence number they were taken with and
+    // nothing follows. With the input going again the waiting rows follow in subband order with the
+    // sequence number current then.
+    static task automatic hold_clear_order(int frame_buffered, int frame_more, int entry_buffered, int entry_more,
+                                           int seq_buffered);
+      RingPkt p;
+      RingPkt next;
+      longint done_at;
+      bit [31:0] value;
+      bit [63:0] taken;
+      bit [63:0] waiting;
+      int first_new;
+      int resumed;
+      int sub;
+      taken = '0;
+      taken[lowest_bit(marks_mem[entry_buffered][207:144])] = 1;
+      taken[lowest_bit(marks_mem[entry_buffered][207:144], 1)] = 1;
+      waiting = (marks_mem[entry_buffered][207:144] & ~taken | marks_mem[entry_more][207:144]) &
+                ~marks_mem[entry_more][143:80];
+      resumed = -1;
+      hold_play_setup();
+      fork
+        play_case(-1, 0);
+        begin
+          while (last_line_driven < 0) @(posedge line_clock);
+          write_near(A_CTRL, 32'h3, port_cycle_due(line_of(frame_buffered, 16)), p);
+          if (p.last_line + WRITE_SLACK >= port_cycle_due(line_of(frame_buffered, 63)))
+            fail("swap_hold: the set was not carried out inside the block-end hold");
+          pause_line = first_line_of_frame(frame_more + 1);
+          while (!paused) @(posedge line_clock);
+
+          if (row_log.size() != 1) fail($sformatf("swap_hold: %0d rows sent under SWAP_HOLD", row_log.size() - 1));
+          reg_read(A_STATUS, value);
+          if (!value[2]) fail("swap_hold: STATUS swap busy 0 with rows waiting under SWAP_HOLD");
+          reg_read(A_ROWS_SENT, value);
+          if (value != rows_sent) fail($sformatf("swap_hold: ROWS_SENT %0d under SWAP_HOLD, rows seen %0d", value, rows_sent));
+          check_counters_now();
+
+          // A write that leaves SWAP_HOLD at 1 changes nothing at the port
+          reg_write(A_CTRL, 32'h3);
+          repeat (100) @(posedge line_clock);
+          if (row_log.size() != 1) fail("swap_hold: a row started after a CTRL write that kept SWAP_HOLD at 1");
+
+          ring_reset_then_access(4, OP_READ, A_STATUS, 32'h0, OP_READ, A_CTRL, 32'h0, next, done_at);
+          if (next.data() != 32'h3) fail($sformatf("swap_hold: CTRL %08x after a ring reset", next.data()));
+          repeat (100) @(posedge line_clock);
+          first_new = row_log.size();
+          ring_reset_then_access(4, OP_READ, A_STATUS, 32'h0, OP_WRITE, A_CTRL, 32'h1, next, done_at);
+          if (next.status() == ST_DONE) shadow_write(A_CTRL, 32'h1);
+          reg_expect(A_CTRL, 32'h1);
+          repeat (200) @(posedge line_clock);
+
+          if (row_log.size() != first_new + 2) begin
+            fail($sformatf("swap_hold: %0d rows after the clear with the input stopped, expected the two taken",
+                           row_log.size() - first_new));
+          end else begin
+            for (int k = 0; k < 2; k++) begin
+              sub = lowest_bit(taken, k);
+              if (row_log[first_new + k].sub != sub || row_log[first_new + k].seq != seq_buffered)
+                fail($sformatf("swap_hold: row %0d after the clear is subband %0d sequence %0d, expected %0d sequence %0d", k,
+                               row_log[first_new + k].sub, row_log[first_new + k].seq, sub, seq_buffered));
+              if (row_log[first_new + k].swap_last) fail("swap_hold: swap_last set with further subbands marked");
+            end
+            if (row_log[first_new].first - 2 - next.last_line < WRITE_MIN || row_log[first_new].first - 2 - next.last_line > WRITE_SLACK)
+              fail($sformatf("swap_hold: first row offered %0d cycles after the clear's last byte", row_log[first_new].first - next.last_line));
+            if (row_log[first_new + 1].first != row_log[first_new].last + 1)
+              fail("swap_hold: the two buffered rows did not go out back to back");
+          end
+          reg_read(A_ROWS_SENT, value);
+          if (value != rows_sent) fail($sformatf("swap_hold: ROWS_SENT %0d after the clear, rows seen %0d", value, rows_sent));
+          reg_read(A_STATUS, value);
+          if (!value[2]) fail("swap_hold: STATUS swap busy 0 with marks waiting");
+          resumed = row_log.size();
+          pause_line = -1;
+        end
+      join
+      case_end_checks();
+
+      // The marks that waited, each taken after its subband's next sample
+      for (int k = 0; k < $countones(waiting); k++) begin
+        sub = lowest_bit(waiting, k);
+        if (resumed < 0 || resumed + k >= row_log.size()) begin
+          fail($sformatf("swap_hold: no row of subband %0d after the input went on", sub));
+          break;
+        end
+        if (row_log[resumed + k].sub != sub || row_log[resumed + k].seq != seq_buffered + 1)
+          fail($sformatf("swap_hold: row %0d after the input went on is subband %0d sequence %0d, expected %0d sequence %0d",
+                         k, row_log[resumed + k].sub, row_log[resumed + k].seq, sub, seq_buffered + 1));
+      end
+      $display("swap_hold: after the clear %0d rows taken before it, then %0d waiting marks in subband order",
+               $countones(taken), $countones(waiting));
+    endtask
+
+    // coef_ready low from the last frame of the block with the buffered rows across three block
+    // ends. The first row's first beat waits, SWAP_HOLD is set, and marks, losses and a retrain
+    // follow. With coef_ready high again the row is completed and nothing else starts. SWAP_HOLD is
+    // cleared during a later block-end hold, so rows start only after that block's last sample.
+    static task automatic hold_with_backpressure(int frame_buffered, int frame_retrain, int frame_late, int sub_first);
+      RingPkt p;
+      bit [31:0] value;
+      int row;
+      longint last_sample;
+      cancel_hits_retrain = 0;
+      cancel_hits_loss = 0;
+      cancel_hits_low = 0;
+      partly_sent_hits = 0;
+      hold_play_setup();
+      ready_low_from = first_line_of_frame(frame_buffered);
+      ready_low_to = line_of(frame_retrain + 1, 10);
+      fork
+        play_case(-1, 0);
+        begin
+          while (last_line_driven < 0) @(posedge line_clock);
+          while (row_log.size() < 2 && playing) @(posedge line_clock);
+          if (row_log.size() != 2 || row_log[1].sub != sub_first || coef_ready) begin
+            fail("swap_hold: the buffered row was not offered with coef_ready low");
+          end else begin
+            write_near(A_CTRL, 32'h3, line_cycle, p);
+            if (!in_row || row_tap != 0) fail("swap_hold: the waiting beat did not stay at the port");
+            reg_read(A_ROWS_SENT, value);
+            if (value != rows_sent || rows_sent != 1)
+              fail($sformatf("swap_hold: ROWS_SENT %0d with a beat waiting, rows completed %0d", value, rows_sent));
+            reg_read(A_STATUS, value);
+            if (!value[2]) fail("swap_hold: STATUS swap busy 0 with a beat waiting");
+          end
+          while (in_row && playing) @(posedge line_clock);
+          if (rows_sent != 2 || row_log.size() != 2) fail("swap_hold: the waiting row was not completed alone");
+          repeat (40) @(posedge line_clock);
+          reg_read(A_ROWS_SENT, value);
+          if (value != 2) fail($sformatf("swap_hold: ROWS_SENT %0d after the waiting row, expected 2", value));
+          reg_read(A_STATUS, value);
+          if (!value[2]) fail("swap_hold: STATUS swap busy 0 with marks waiting under SWAP_HOLD");
+
+          last_sample = port_cycle_due(line_of(frame_late, 63));
+          row = row_log.size();
+          write_near(A_CTRL, 32'h1, port_cycle_due(line_of(frame_late, 8)), p);
+          if (p.last_line + WRITE_SLACK >= last_sample) fail("swap_hold: the clear was not carried out inside the block-end hold");
+          while (line_cycle <= last_sample + SWAP_LATENCY_MAX && playing) @(posedge line_clock);
+          if (row_log.size() == row || row_log[row].first > last_sample + SWAP_LATENCY_MAX)
+            fail($sformatf("swap_hold: no row within %0d cycles of the block end after the clear", SWAP_LATENCY_MAX));
+          else
+            $display("swap_hold: first row %0d cycles after the block end that followed the clear",
+                     row_log[row].first - last_sample);
+        end
+      join
+      ready_mode = READY_HIGH;
+      ready_low_from = -1;
+      ready_low_to = -1;
+      case_end_checks();
+      if (cancel_hits_low == 0 || cancel_hits_retrain == 0 || cancel_hits_loss == 0 || partly_sent_hits == 0)
+        fail($sformatf("swap_hold: with coef_ready low %0d cancels (%0d retrains, %0d losses), %0d of the part-sent row",
+                       cancel_hits_low, cancel_hits_retrain, cancel_hits_loss, partly_sent_hits));
+    endtask
+
+    // Line reset with SWAP_HOLD set and rows waiting in mid-traffic: SWAP_HOLD reads 0 in the first
+    // ring cycle after ready and the replay swaps as usual. Then a line reset with a CTRL write in
+    // that cycle.
+    static task automatic hold_line_reset(int frame_buffered);
+      RingPkt p;
+      int measured;
+      hold_play_setup();
+      fork
+        play_case(-1, 0);
+        begin
+          while (last_line_driven < 0) @(posedge line_clock);
+          write_near(A_CTRL, 32'h3, port_cycle_due(first_line_of_frame(frame_buffered - 1)), p);
+          while (playing && last_line_driven < line_of(frame_buffered + 2, 20)) @(posedge line_clock);
+          if (row_log.size() != 1 || !live_marks_exist(line_cycle)) fail("swap_hold: no rows waiting at the line reset");
+          abort_play = 1;
+          @(negedge line_clock);
+          assert_line_reset();
+        end
+      join
+      abort_play = 0;
+      repeat (8) @(negedge line_clock);
+      release_line_reset();
+      access_after_ready(OP_READ, A_CTRL, 32'h0, p);
+      if (p.data() != 32'h1) fail($sformatf("swap_hold: CTRL %08x after a line reset with SWAP_HOLD set", p.data()));
+      measured = lat_count;
+      play_case();
+      case_end_checks();
+      if (lat_count == measured) fail("swap_hold: no block end measured after the line reset");
+
+      line_reset_pulse();
+      access_after_ready(OP_WRITE, A_CTRL, 32'h3, p);
+      reg_expect(A_CTRL, 32'h3);
+      reg_write(A_CTRL, 32'h1);
+      reg_expect(A_CTRL, 32'h1);
+    endtask
+
+    static task automatic test_swap_hold();
+      int entry [$];
+      int entry_retrain;
+      int frame_direct;
+      int frame_buffered;
+      int frame_more;
+      int frame_late;
+      int line_direct;
+      int line_buffered;
+      int stop_line;
+      int sub_direct;
+      int sub_first;
+      int sub_second;
+      longint lat_direct;
+      longint lat_buffered;
+      load_case("swap_hold", 0);
+
+      // Block ends with marks: a lone direct row, four marks, three more, and a late pair
+      entry_retrain = -1;
+      for (int e = 0; e < n_marks; e++) begin
+        if (marks_mem[e][207:144] != 0) entry.push_back(e);
+        if (marks_mem[e][79:16] != 0 && entry_retrain < 0) entry_retrain = e;
+      end
+      if (entry.size() < 4 || entry_retrain < 0 || $countones(marks_mem[entry[0]][207:144]) != 1 ||
+          $countones(marks_mem[entry[1]][207:144]) < 3) begin
+        fail("swap_hold: case has not the block ends the run needs");
+        return;
+      end
+      frame_direct = int'(marks_mem[entry[0]][239:216]);
+      frame_buffered = int'(marks_mem[entry[1]][239:216]);
+      frame_more = int'(marks_mem[entry[2]][239:216]);
+      frame_late = int'(marks_mem[entry[3]][239:216]);
+      line_direct = line_of(frame_direct, 63);
+      line_buffered = line_of(frame_buffered, 63);
+      stop_line = first_line_of_frame(frame_buffered + 2);
+      sub_direct = lowest_bit(marks_mem[entry[0]][207:144]);
+      sub_first = lowest_bit(marks_mem[entry[1]][207:144]);
+      sub_second = lowest_bit(marks_mem[entry[1]][207:144], 1);
+
+      power_on();
+      hold_registers();
+      find_clear_offset();
+      hold_reference(line_direct, line_buffered, stop_line, sub_direct, sub_first, lat_direct, lat_buffered);
+      hold_sweep(line_direct, line_buffered, stop_line, sub_direct, sub_first, sub_second, lat_direct, lat_buffered);
+
+      // The sequence number counts block ends with marks, so the second one carries 2
+      hold_clear_order(frame_buffered, frame_more, entry[1], entry[2], 2);
+      hold_with_backpressure(frame_buffered, int'(marks_mem[entry_retrain][239:216]), frame_late, sub_first);
+      hold_line_reset(frame_buffered);
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------------
@@ -2578,6 +3222,7 @@ module hearnet_tb;
       "reset_ring": Bench::test_reset_ring();
       "scan_mode": Bench::test_scan_mode();
       "saturate": Bench::test_saturate();
+      "swap_hold": Bench::test_swap_hold();
       default: fail({"unknown test ", test_name});
     endcase
     finish_bench();
diff --git a/tests/cases/FORMAT.rst b/tests/cases/FORMAT.rst
index 821aa44..c0859e7 100644
--- a/tests/cases/FORMAT.rst
+++ b/tests/cases/FORMAT.rst
@@ -67,6 +67,8 @@ Cases
      - ADAPT_EN cleared by a midwrite during a swap and set again later
    * - snapshot
      - short, with stats.hex, for the statistics snapshot tests
+   * - swap_hold
+     - SWAP_BLOCKS 3 and BLOCK_FRAMES 4 over nine blocks: subband 63 marked alone, then four subbands at one block end and three at the next, with losses of marked subbands at the following block ends and a retrain (subband 41), for run swap_hold; it reads ID and CTRL at the end
    * - sat_energy, sat_errors, sat_rows, sat_retrains
      - the block energies at their clamp, and INPUT_ERRORS, ROWS_SENT and RETRAINS driven past 0xFFFF, for run saturate; the last three loop
    * - taps4/
@@ -83,7 +85,7 @@ Fixed seeds make the output the same on every run.
 
 The model does not see coef_ready, so rows.hex lists a marked subband's row after every one of its accepted samples from the mark on.
 The list stops before the decision that cancels the mark, or when the window runs out, and a new mark of the subband starts it again.
-The window is 64 frames in backpressure and adapt_off and 16 frames in the other cases, so a testbench that holds coef_ready low for long should do it in those two.
+The window is 64 frames in backpressure, adapt_off and swap_hold and 16 frames in the other cases, so a testbench that holds coef_ready low or sets SWAP_HOLD for long should do it in those three.
 
 A marks.hex record is written for every block in which at least one block-end sample was accepted.
 The cancel field has a bit for every loss or retrain decision, whether or not the subband was marked at that time, and a retrain also sets its cancel bit.
diff --git a/tests/test_model.py b/tests/test_model.py
index 187f2e5..83f2647 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -462,12 +462,27 @@ def test_counters_hold():
 
 def test_reset_values():
     model = hn.HearNet()
-    assert model.read(hn.ID)[0] == 0x484E0001
+    assert model.read(hn.ID)[0] == 0x484E0002
+    assert model.read(hn.CTRL)[0] == 1
     assert model.read(hn.DECIDE)[0] == 0x00C00242
     assert model.read(hn.STEP)[0] == 0x61
     assert model.read(hn.STATUS) == (1, 0xFFFFFFFB)
 
 
+def test_swap_hold_reads_back_and_leaves_adaptation():
+    held = hn.HearNet()
+    free = hn.HearNet()
+    held.write(hn.CTRL, 0xFFFFFFFF)
+    assert held.read(hn.CTRL)[0] == 3
+    for model in (held, free):
+        for subband in range(64):
+            model.sample(2, subband == 0, subband, data((300, -100), (200, 50)))
+    assert [sub.coefs for sub in held.subbands] == [sub.coefs for sub in free.subbands]
+    assert held.subbands[0].coefs != [(0, 0)] * 8
+    held.write(hn.CTRL, 0xFFFFFFFD)
+    assert held.read(hn.CTRL)[0] == 1
+
+
 # Marks and snapshots
 
 def test_mark_sequence_and_rows():
@@ -510,9 +525,10 @@ CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
 FOLDERS = [CASES, os.path.join(CASES, "taps4")]
 WIDTHS = {"config.hex": 12, "stim.hex": 26, "midwrites.hex": 16, "verdict.hex": 8, "rows.hex": 80,
           "marks.hex": 64, "summary.hex": 8, "stats.hex": 72, "loop.hex": 20, "reads.hex": 28}
-CASE_NAMES = ["workload", "errors", "swap_r1", "backpressure", "retrain", "frames12", "adapt_off", "snapshot"]
+CASE_NAMES = ["workload", "errors", "swap_r1", "backpressure", "retrain", "frames12", "adapt_off", "snapshot",
+              "swap_hold"]
 LOOP_NAMES = ["sat_errors", "sat_rows", "sat_retrains"]
-EXTRA_FILES = {"snapshot": {"stats.hex"}, "sat_energy": {"reads.hex"},
+EXTRA_FILES = {"snapshot": {"stats.hex"}, "sat_energy": {"reads.hex"}, "swap_hold": {"reads.hex"},
                **{name: {"loop.hex", "reads.hex"} for name in LOOP_NAMES}}
 
 
