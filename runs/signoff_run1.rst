First whole sign-off run
========================

The first routed GDS of the full-size design went through the whole sign-off command in both modes at the three corners.
The layout was a frozen copy of the first routed database (DEF checksum 923f5555), made from the RTL of commit f9097d2 with layout scripts that were still being changed, so this run judges that copy only.
It took 56 minutes on 4 cores.

.. code-block:: text

   SIGNOFF FAIL hearnet (not signed off): 25 passed; failed: rtl, crossings, slack, electrical, record
   FAIL  slack   setup/func/slow_1p08V_125C: -0.92501 ns, coef_ready to u_swap.u_port_gate.u_cell/GATE; 6 of 20922 endpoints miss
                 hold/func/fast_1p32V_m40C: -0.010152 ns, u_stats.row_write[234] to u_stats.u_stat3.u_mem/A_DIN[42]; 9 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 181 pins over; worst u_capture.u_hist2.u_mem/A_DIN[50] 1.419 ns (at most 0.5952)
                 capacitance/func/slow_1p08V_125C: 14 pins over; worst load_slew15886/X 483.3 fF (at most 300)
   FAIL  crossings   unlisted/func: 85 crossings with no [[crossing]] entry
   FAIL  rtl     registers: 99 of 9713 registers' next states differ from the RTL: u_ring_node.stage_frame[10] ...
   PASS  lvs, drc, routing, antenna, placement, macros, grid, power, ir, gatesim, equiv, structure,
         coverage, mutants, bench, clocks, sdc, constrained, exceptions, corners, parasitics, size, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func slow
     - -0.925 ns
   * - hold slack, fast (both modes)
     - -0.010 ns
   * - clk_line mean arrival, slow
     - 2.71 ns
   * - clock skew (sign-off's figure)
     - 0.43 ns
   * - port skew
     - 0.20 ns
   * - static IR drop
     - 1.15% (13.9 mV)
   * - power, workload
     - 201 mW
   * - utilisation
     - 61.4%
   * - die
     - 3.51 mm2
   * - router violations, DRC, LVS
     - 0, passed, passed

Causes and fixes
----------------

Setup missed only on paths from coef_ready to the clock gate of the coefficient port registers.
A gate's enable is checked against the gate's own clock pin, which sits earlier in the tree than the registers from whose mean arrival the 3.4 ns input budget counts.
The port registers now take coef_ready as a plain enable (commit 57eedb1), and the setup slack of every other path was positive.

The crossing check found every crossing between the domains unlisted, because the configuration had no [[crossing]] entries yet.
They are now listed with their schemes (synchroniser, reset, qualified) and reasons.

The register check could not pair the ring node's delay-line registers, which synthesis joined and renamed.
The project's equivalence check proves the same netlist equal to the RTL (make equiv), so the ring node is listed under [[retimed]].

The slew misses are on the history memories' data-input nets, each of which spans the 784 um width of a macro, and on a few long buffered nets.
The hold misses of 10 ps are at statistics data inputs.
Both go back to the layout for repair in the next run.

The record check needs a committed runs/signoff.csv, written by a run with --record once the figures settle.
