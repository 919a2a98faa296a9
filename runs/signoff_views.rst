Sign-off's views and the timing after placement
===============================================

Cause
-----

The first early sign-off run stopped at the DEF:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the LEF and Liberty files of the flow platform, whose technology LEF names the
TopMetal1 via rule differently from the kit's and whose cell Liberty is an older release. The
layout had been made with the kit's files. The flow now reads the platform's files for synthesis
and layout, so that it times and draws with the same views as sign-off. With them, and the RTL of
that day, placement ended far short (run 9). Timing repair took all its steps back, because
timed in full it ended worse than it began (WNS -1.374 ns, TNS -155.0 ns, area +0.3%), and the
worst path ran from u_capture.evt_valid to u_shadow.mem_addr[4] with -3.905 ns of slack (the log
lines are kept under tools/, in the log excerpts).

Fix
---

Timing repair now runs twice, each round followed by slew and load repair, because the repair can
take all its steps back and leave long nets unbuffered. Only the read-data flops are fixed at their
pins, so that the address and enable flops, whose logic feeds several channels, can move towards
it. Run 10 ended at -1.60 ns after placement and -1.51 ns on global routes, against the target of
-0.33 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS place (ns)
     - TNS place (ns)
     - Ends under -0.33 ns
   * - 9
     - -3.91
     - -408.61
     - not counted
   * - 10
     - -1.60
     - -163.23
     - 182

RTL paths
---------

The remaining misses of run 10 are paths that are too deep for one 6.51 ns cycle once the flops
are scan flops (setup 0.6 to 0.8 ns at the slow corner), or that must reach several channels in
one cycle. They need changes in the RTL:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Ends under -0.33 ns
     - Worst (ns)
     - Levels
   * - u_stats.s2_sub
     - u_stats.s3_hist_shadow, s3_hist_active
     - 19
     - -1.60
     - 28
   * - u_shadow.operand_narrow_i, operand_narrow_q
     - u_shadow.u_mult_bank.product
     - 58
     - -1.57
     - 30
   * - u_rst_line_sync.sync_out
     - u_shadow.mem_addr, mem_read, mem_write, mem_enable, u_stats.stat_men, stat_ren, stat_wen
     - 12
     - -1.53
     - 41 to 50
   * - u_shadow.u_mult_bank.product
     - u_shadow.write_row, partial_i
     - 57
     - -1.10
     - 28
   * - u_shadow.partial_i, partial_q
     - u_shadow.estimate_i, estimate_q
     - 7
     - -1.03
     - 31
   * - u_stats.s9_parts_shadow_i, s9_parts_shadow_q
     - u_stats.s10_sum_shadow, s10_energy_shadow
     - 13
     - -0.77
     - 32
   * - u_shadow.power_2
     - u_shadow.u_nlms_norm.power_next
     - 2
     - -0.55
     - 29
   * - u_shadow.estimate_i
     - u_shadow.residual
     - 8
     - -0.46
     - 24

The synchronised reset also drives the logic that computes the memory addresses and enables during
clearing, so that data path runs through the whole reset buffer tree. A registered copy of the
reset for that logic removes it. The address and enable cones feed one register per macro in
channels up to 1,100 um apart, so registering them once and copying that register would give the
wires a cycle of their own. The runs between 9 and 10 also missed by up to 1.9 ns from the port
input coef_ready into the 64 coef_data registers, which run 10 did not.

Later RTL
---------

Run 11 took the same flow over the RTL of a few minutes later. Every clk_line data path then met
(worst +0.37 ns), and the misses were all recovery checks at the reset pins:

.. code-block:: text

   max_delay/setup group asynchronous
   u_capture.hist_ren[2]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    6.04    8.62   -2.58 (VIOLATED)
   u_shadow.mem_addr[20]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    6.06    8.55   -2.49 (VIOLATED)

The synchronised line reset reaches about 9,800 flops through the buffers of slew repair, which
built a chain of some 40 buffers into the channels instead of a tree. With ideal clocks the
recovery check gets none of the clock tree's latency either. The reset net needs a tree of its own,
built like a clock tree, before this figure means much.

Not checked
-----------

These figures use ideal clocks and placement parasitics. The fast corner, the shift mode and hold
were not timed in this run.
