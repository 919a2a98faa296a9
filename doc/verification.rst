Verification
============

The block is verified at the top level by one self-checking testbench (tb/hearnet_tb.sv), written from the interface document and the plan, against a bit-exact Python model of the plan's arithmetic (model/hearnet_model.py).
The model writes each case's stimulus and expected results into tests/cases/ (format in tests/cases/FORMAT.rst), and the testbench reads them with ``$readmemh``.
Every coefficient beat is checked against the model's rows, every register read against the model's counters, and the ring, reset and swap rules against the interface document.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - sustained full-rate input with swaps and an echo-path change; prints cycles_per_sample and swap_latency_cycles and gives the activity for power
   * - errors
     - gaps, overruns, wrong index, misplaced and missing block starts, the relock guard, counters
   * - swap_r1
     - design review R1: losing candidates before a lone late winner, then SWAP_BLOCKS 1
   * - backpressure
     - R7 and S4: coef_ready low across block ends, cancels of marked subbands, rows never cut, first beat not waiting for coef_ready
   * - retrain
     - correlation rise, energy jump and the step schedule
   * - frames12
     - S2: BLOCK_FRAMES 12 and 4, the history pointer across both
   * - adapt_off
     - R8 and S3: adaptation off in mid-swap, and a reset with adaptation off
   * - ring
     - R2 and S1: register map, snapshot, responses passed unchanged, back-to-back DECIDE writes
   * - reset_line
     - R3: rst_line_n alone in mid-traffic and mid-swap, then an access in the first cycle after
   * - reset_ring
     - R3 and S5: rst_ring_n alone during a write and a read after an odd number of accesses
   * - scan_mode
     - test mode: both trees on clk_scan, reset bypass, ring forwarding
   * - swap_hold
     - CTRL bit 1 (SWAP_HOLD), release 1.1 only, described below
   * - saturate
     - INPUT_ERRORS, ROWS_SENT and RETRAINS driven past 0xFFFF through the ports, and the block energies F_act and F_sh at their clamp (see below)

The first eleven runs are the bench of design.json, which the sign-off command runs in Verilator on the RTL and on both netlists, and ``make sim`` runs them in the four-state simulator.
Release 1.1's patched copy (``make eco``, see eco/README.rst) adds run swap_hold as the twelfth run of its own design description, and its bench changes the expected ID and CTRL values of the other runs.
The sign-off command takes at most twelve runs, so the parts of run swap_hold that play cases hold_again and hold_wrap have no run of their own there; ``+test=hold_again`` and ``+test=hold_wrap`` play each of them alone.
Run saturate plays 3.3 million line cycles, about five minutes for each start at gate level, so it stands in the sign-off configuration as a bench of its own ([[extra_bench]]).
The sign-off command's coverage and mutants take it, its bench check and its gate-level runs do not, and ``make bench-saturate`` judges it in CI by the pass rule of ``make bench``.
Each check was seen to fail once on a bad input (a flipped row, a wrong summary figure, a flipped statistics word, a removed mark, a missing file).

Swap hold
---------

Run swap_hold plays case swap_hold several times and then cases hold_again and hold_wrap once each, every play from a line reset, and makes its SWAP_HOLD writes through the ring while the cases run.
The scoreboard follows SWAP_HOLD from these writes in every run and fails a row that starts while SWAP_HOLD stands.
The swap latency bound is judged only at block ends where SWAP_HOLD was 0 from the block's last sample to the first beat.

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
   * - registers
     - ID 0x484E0002, CTRL reset value 1, both CTRL bits written and read back, and SWAP_HOLD unchanged by writes to the other registers, to read-only and unmapped addresses, by a read that carries data, and by packets for other nodes
   * - reference
     - two plays without SWAP_HOLD give the cycles of the direct row (subband 63 alone, 17 cycles after the block's last sample) and of the first buffered row (4 cycles); the second play carries out a SNAP_CTRL write with bit 1 high and a CTRL write with bit 1 low close to both rows, which must not move them
   * - sweep
     - 23 plays with SWAP_HOLD set by writes carried out from about 6 cycles before to about 20 cycles after each row's cycle, and cleared after it; a row starts exactly in its cycle and is completed if the set's write cycle is no earlier than the cycle in which the row starts, and otherwise waits for the clear and is offered two cycles after the clear's write cycle, with the buffered rows back to back; sets must fall both in the cycle in which a row starts and in the cycle before, and each row must be seen both started and held
   * - clear order
     - SWAP_HOLD set inside a block-end hold; at the block end two rows are taken and two marks wait, and at the next three marks are added and one cancelled; with the input stopped, STATUS swap busy is 1 and ROWS_SENT counts only completed rows, a CTRL write that keeps SWAP_HOLD at 1 starts nothing, a ring reset leaves CTRL at 3, and the access in the first ring cycle after a second ring reset clears SWAP_HOLD; the two taken rows then go out back to back with sequence 2 and swap_last 0, and nothing follows until the input goes on, when the waiting marks follow in subband order with sequence 3
   * - coef_ready low
     - coef_ready low across three block ends; the first buffered row's first beat waits while SWAP_HOLD is set, ROWS_SENT leaves it out and STATUS swap busy is 1; losses and the retrain cancel marked and buffered rows, and the waiting row is completed alone; SWAP_HOLD cleared inside a later block-end hold lets rows start only after that block's last sample, within 18 cycles of it
   * - line reset
     - a line reset with SWAP_HOLD set and rows waiting; CTRL reads 1 in the first ring cycle after ready, and a replay of the case swaps as in release 1.0; after a second line reset a CTRL write of 3 in that cycle reads back
   * - mark again
     - case hold_again (design review E2), SWAP_HOLD set before any block end; subband 20 is marked at four block ends in a row and 45 at the last three; the first mark of 20 takes a row, the second makes a new mark whose row takes the other place, and the later marks of both leave one mark each; with the input stopped, the clear sends the two rows of 20 back to back, offered two cycles after the write cycle, with the model's rows of their own block ends and sequence 1 and 2, and nothing else; when the input goes on, 20 and then 45 send one row each, the model's row of their next sample, with sequence 4, and nothing follows
   * - wrap
     - case hold_wrap (design review E7), SWAP_HOLD set before the first block end and cleared 258 block ends later; the rows of 40 (sequence 1) and 8 (sequence 2) wait while the sequence number wraps and comes round to 2; after the clear they go out with 1 and 2 and the model's rows of their block ends; coef_ready is low from the first row's last beat for more than a frame, so a third row is taken while 8's still waits, and it carries 2 as well
   * - every other run
     - with SWAP_HOLD 0 the block behaves as release 1.0; run ring writes CTRL 0xFFFFFFFF and 0xFFFFFFFE and reads 3 and 2

On release 1.0 the run fails on ID, on CTRL bit 1, which reads 0, and on rows that start while SWAP_HOLD should stand.

No port shows the cycle in which a ring write is carried out, so the bench places it from the phase of the two clocks, which it drives itself.
The ring node hands a request to clk_line at the ring edge after the one that takes its last byte, and the write is carried out four line cycles after the first line edge that follows.
Six or seven line edges of 6.51 ns lie between two ring edges 40 ns apart, so the write cycle comes 10 or 11 line cycles after the last byte, by the phase.
The bench works out that cycle for every CTRL write and judges every set and clear against it exactly.
A row may start in the write cycle of a set but not later, and a held row that a clear releases (with coef_ready high, no row going out and no block-end hold) must be offered two cycles after the clear's write cycle.
The interface document only bounds the write cycle by the ring edge of the last byte and the edge of the response's status byte, so the rule is measured, not specified.
A change to the ring node's crossing fails the run on every clear, and the rule must then be measured again.

``make eco-fault-late`` shows that a shift of one cycle is seen.
It copies the patched design into build/eco/fault_late, applies eco/faults/swap_hold_late.patch there and runs the bench on the copy, and it passes only if run swap_hold fails.
The patch is a deliberate test bug: one more register between SWAP_HOLD and the swap engine's start condition, so that SWAP_HOLD acts one line cycle late on both set and clear.
With release 1.1 and this bench it gave, among 22 errors:

.. code-block:: text

   PASS  test=scan_mode               81 ms
   FAIL  test=swap_hold             2564 ms  ERROR t=212107.3ns line=32582 ring=5302: swap_hold: direct row offered in cycle 30094 after a clear carried out in cycle 30091
   ERROR t=227391.0ns line=34929 ring=5685: row of subband 63 started while SWAP_HOLD stood (write cycle of the last change 34927)
   ERROR t=244627.3ns line=37577 ring=6115: swap_hold: direct row started in cycle 34928 although the set was carried out in cycle 34927
   PASS eco-fault-late: run swap_hold fails with SWAP_HOLD one cycle late

The other eleven runs pass on the copy.
Run swap_hold of the earlier bench passed the same fault in a scratch copy, because its clears came 11 and 12 cycles after the last byte, inside the window of 9 to 12 that it allowed.

Case hold_wrap needs 259 blocks of 4 frames, the shortest that BLOCK_FRAMES allows, which is 66,304 samples and more lines than a case file can number.
Its reference is therefore zero from block 2, the taps stop once the history holds only zeros, and block 4 is played 255 times as a loop (Counters that hold at 0xFFFF).
The two held rows are from blocks 0 and 1, while the taps still adapt, so their data differ from every later row's.

The new parts were seen to fail on three deliberate faults in scratch copies of the patched swap engine, run alone:

.. list-table::
   :header-rows: 1

   * - Fault
     - mark again
     - wrap
   * - every row carries the current sequence number, not the one it was taken with
     - fails (both held rows with 4)
     - fails (first row with 2)
   * - a mark of a subband whose row is held is dropped
     - fails (the second row after the clear is 45's, not 20's)
     - passes
   * - a block end counts only if a mark sets a new bit
     - fails (the rows after the input went on with 3)
     - fails (third row with 3)

The run times below were taken three times each with the bench build of tb/bench.mk on the patched copy, with other jobs on the machine, and the line cycles are the last cycle of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Line cycles
     - Run time
   * - swap_hold before parts mark again and wrap
     - 177,540
     - 1.1 to 1.6 s
   * - swap_hold
     - 324,453
     - 1.9 to 2.2 s
   * - hold_again alone
     - 10,222
     - 0.09 to 0.12 s
   * - hold_wrap alone
     - 137,718
     - 1.03 to 1.08 s

Two runs of ``make eco-bench`` with these parts gave the sign-off command's figure rtl_simulation_s, the twelve runs together, as 2.7 s and 3.9 s, against 2.6 s in one run before them, with other jobs on the machine.

Counters that hold at 0xFFFF
----------------------------

Four counters hold at 0xFFFF (INPUT_ERRORS, OVERRUNS, ROWS_SENT and RETRAINS), and so do the block residual energies F_act and F_sh of the plan's Statistics section.
OVERRUNS is driven to 0xFFFF in run errors, by holding sb_valid high for 65,540 cycles.
Run saturate drives the others, each in a case of its own after a line reset, through the ports as in normal use.
Every case is written by the model, and its reads compare every counter and STATUS with the model's register values, once just below 0xFFFF and again after two or more further events.
The testbench also counts the rows at the port and the retrain decisions of the case itself and compares ROWS_SENT and RETRAINS with them at every read, because the model cannot see coef_ready.

A counter needs 65,536 events, so three of the cases play a short stretch of stimulus many times over (a loop).
The generator plays every pass through the model and stops if any pass gives other verdicts, decisions or rows than the first, with frame numbers moved on by one pass.
The testbench then checks every pass against the first, with all the usual checks of the coefficient port, marks, sequence numbers and swap latency.
The loop and the reads are given by loop.hex and reads.hex, whose words are laid out in the case file format.
In these cases the shadow never adapts (the reference is zero, or the received signal and the error are), so every coefficient row stays zero.

.. list-table::
   :header-rows: 1

   * - Case
     - Drives
     - Checks
     - Line cycles
     - Run time
   * - sat_energy
     - BLOCK_FRAMES 64, two blocks in which every residual is -2048 in both parts, so S_act = S_sh = 2^19 and F_act = F_sh = 65536 before the clamp, then a frame of ordinary residuals
     - snapshots of subbands 5 and 63 after one and two saturated blocks (H_act = H_sh = 65,535 and 131,070), and the counters
     - 16,512
     - 0.3 s
   * - sat_errors
     - 65,537 passes of a block start (32 cycles after the previous one, the shortest the relock guard allows) and a wrong index
     - INPUT_ERRORS at 65,533, 65,535 and held at 0xFFFF after 65,537 errors; SAMPLES at 65,537 across the carry into its upper half; OVERRUNS and RETRAINS stay 0
     - 2,097,184
     - 10 to 12 s
   * - sat_rows
     - BLOCK_FRAMES 5, DECIDE 0x03FF0310 (SWAP_BLOCKS 1, MARGIN 0), a loud residual and no echo, so every subband is marked at every block end; 1,026 blocks
     - ROWS_SENT at 65,282 and held after 65,602 rows, every row and mark as in the other runs
     - 656,640
     - 4.3 s
   * - sat_retrains
     - BLOCK_FRAMES 4, DECIDE 0x03FF00F0 (JUMP_SHIFT 0, no correlation rise), fifteen loud blocks and a quiet one in turn, so every loud block end is an energy jump for all 64 subbands; 1,120 blocks
     - RETRAINS at 65,280 and held after 66,240 retrains, with every decision as the model makes it
     - 573,440
     - 3.5 s

The cycle counts leave out the ring accesses.
The run times were taken with each case alone in the build of ``make bench``, twice, with other jobs on the machine.
The whole run takes about 18 s there and 12.5 s in the sign-off command's own build, against the 40 s that design.json allows each run, and the eleven runs of design.json take about 2.5 s together in ``make bench`` (about 3 s for the twelve of release 1.1).
In the four-state simulator run saturate passed in 57 s, its compilation included.
The relock guard sets the pace of sat_errors: every error unlocks the input, and the next block start must come 32 cycles after the last accepted sample, so 65,537 errors need 2.1 million cycles.
Each case was seen to fail with the hold removed from its counter or from the clamp in the RTL.

The sat_energy case is the first to take snapshot words from the model, and it showed that the model copied the row written back after the sample, not the row read for it as the interface's Statistics snapshot section gives.
The model now copies the row read, and the earlier cases did not change, because none of them carried the model's snapshot.

TAPS 4
------

``make bench-taps4`` builds the testbench and the RTL with the define HN_TAPS=4 in build/tb_taps4 and runs every run on the cases in tests/cases/taps4, which the generator writes at TAPS 4 beside the TAPS 8 cases.
All twelve runs passed when saturate was still one of the bench runs (it then moved to its own bench, and ``make bench-taps4`` now runs the eleven).
Given the TAPS 8 cases, the TAPS 4 build fails ten runs on rows that match no model row.
The sign-off command, coverage and mutants see TAPS 8 only.

Coverage and mutants
--------------------

The sign-off command's coverage check passed with run saturate as an extra bench at 100% of lines and 99.7% of branches, in sign-off run 5 (runs/signoff_run5.rst). By the design's own bench alone, which is what a release run judges, the same run gave 99.8% of lines and 99.1% of branches.
Run saturate reaches the carry of SAMPLES and the clamp of the block energies, which were unreached before, so one branch is left.
For release 1.1, ``make eco-bench`` with parts mark again and wrap gave the same 100% and 99.7% with run saturate, and 100.0% of lines and 99.4% of branches by the design's own bench alone (99.8% and 99.1% before them), because part wrap plays 66,304 samples and so reaches the carry of SAMPLES.
Its mutant check caught 29 of 30 and 19 of 20, with the same two survivors as below.

.. code-block:: text

   rtl/hn_ring_node.sv:195  hn_ring_node  else  if (pending) begin

Its mutant check passed in the same run, with 29 of 30 mutants caught over all modules (96.7%) and 19 of 20 in control logic (95.0%).
The table lists the four survivors that the earlier runs left.
The first two are now caught by better tests, and the last two, which survived again here, change nothing that any port can show.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - u_rst_ring_sync bypass input stuck at 0 (test mode only)
     - caught by run scan_mode
   * - coef_valid stuck at 1 in the port's advance term, so the first beat waited for coef_ready
     - caught by run backpressure, which holds coef_ready low at a block end
   * - u_capture.evt_blk[1] inverted
     - cannot be caught: evt_blk only addresses the residual memories, with the same value for the read and the write, and clearing writes every address, so the rows are permuted consistently
   * - u_regs.take inverted for cmd_thresh
     - cannot be caught: the ring side holds the request payload stable for at least two clk_line cycles before the request is taken, so loading it a cycle early gives the same value

Known weaknesses
----------------

* SAMPLES wrapping at 2^32 is not tested, because 2^32 accepted samples take 8.6 billion cycles at full rate, about twelve hours at the 200,000 cycles a second of the RTL simulation. The carry into its upper half is tested in sat_errors.
* F_act and F_sh reach their clamp only at the single input that gives S = 2^19 (every residual -2048 in both parts for a whole 64-frame block), so the clamp is tested at 65,536 alone. No larger value can occur.
* In the saturation cases every coefficient row is zero, so the rows' content is checked only trivially there.
* At a release the sign-off command counts the design's own bench alone, without run saturate. The release 1.0 run gave 99.8% of lines and 99.1% of branches that way: the carry of SAMPLES (rtl/hn_regs.sv:255 and 256) and the clamp of the block energies (rtl/hn_stats.sv:85) are reached only by run saturate.
* The saturate run does not go through the sign-off command's gate-level runs, which take only the bench of design.json. At the 11,500 line cycles a second that the errors run made there in sign-off run 4, its 3.3 million cycles would take about five minutes for each of eight starts.
* The cases never reach the saturation paths of the normaliser or most of the 16 entries of its reciprocal table at the top level. The unit checks of the shadow array did, but they are not part of the repository.
* TAPS 4 is run only by ``make bench-taps4``. Coverage, mutants and the gate-level runs see TAPS 8 alone, and TAPS 5 to 7 are not run.
* ROWS_SENT and STATUS bit 2 depend on coef_ready timing and are checked only where the testbench can predict them.
* The race of design review item S5 (a reset clearing a synchroniser and its edge-detect register at different times) cannot be shown in RTL simulation. The structure that prevents it is checked by the sign-off command's crossing check only as far as that check reads reset crossings.
* The cycle in which a ring write is carried out cannot be seen at the ports. Run swap_hold places it by a rule measured on the RTL (see Swap hold), so a crossing that met the interface but took a cycle more or less would fail, and the rule must be measured again after any change to the ring node's crossing. A write that changes SWAP_HOLD in test mode fails the run, because clk_scan gives no phase to place it by.
* In part wrap the taps stand still from frame 15, so every row after the two held ones has the same data, which does not show the sample the row was taken from. The scoreboard then cannot close those marks and leaves out STATUS swap busy and swap_last for the rest of that play. Because coef_ready goes low there, its check that every mark is sent is left out as well.
* The scoreboard's own check of a row's sequence number works modulo 256 and takes a step of less than 128 as forward, so it cannot judge a row whose marks span 256 block ends or more. Part wrap checks its first three rows itself, and later rows are judged modulo 256 only.
* No directed test marks a subband again while its row is going out rather than held, and the wrap is shown with one clear, with the input going.
* The parts mark again and wrap and the exact write cycle passed in the bench and at gate level in release 1.1's release run (runs/release_1_1.rst), but the gate-level runs take run swap_hold at 1.8 times its former length in line cycles.
* A mutant that held a reset synchroniser's bypass select low would delay the test-mode release by two edges, which the interface does not specify, so no test could catch it.
