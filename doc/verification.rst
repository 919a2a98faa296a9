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

The sign-off command runs the same eleven runs in Verilator, and ``make sim`` runs them in the four-state simulator.
Each check was seen to fail once on a bad input (a flipped row, a wrong summary figure, a flipped statistics word, a removed mark, a missing file).

Coverage and mutants
--------------------

The sign-off command's coverage check passed on commit 821e5ab, with the three branches below left unreached.

.. code-block:: text

   rtl/hn_regs.sv:255       hn_regs       if    if (samples_low_full) begin
   rtl/hn_ring_node.sv:195  hn_ring_node  else  if (pending) begin
   rtl/hn_stats.sv:85       hn_stats      cond_then  return eighth[16] ? 16'hFFFF : eighth[15:0];

Its mutant check passed on the same commit, with four survivors.
Two of them are now caught by better tests, and the other two change nothing that any port can show.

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

* INPUT_ERRORS, ROWS_SENT and RETRAINS holding at 0xFFFF and SAMPLES wrapping are not tested, because the relock guard makes 65,535 input errors take about two million cycles. OVERRUNS holding at 0xFFFF is tested.
* The cases never reach the saturation paths of the normaliser or most of the 16 entries of its reciprocal table at the top level. The unit checks of the shadow array did, but they are not part of the repository.
* No case uses TAPS below 8.
* ROWS_SENT and STATUS bit 2 depend on coef_ready timing and are checked only where the testbench can predict them.
* The race of design review item S5 (a reset clearing a synchroniser and its edge-detect register at different times) cannot be shown in RTL simulation. The structure that prevents it is checked by the sign-off command's crossing check only as far as that check reads reset crossings.
* A mutant that held a reset synchroniser's bypass select low would delay the test-mode release by two edges, which the interface does not specify, so no test could catch it.
