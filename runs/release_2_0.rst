Release 2.0 run
===============

``make release`` ran once, in one piece, in a fresh clone of commit 05c9f8a with build/ linked to an
empty folder and 8 layout threads. It is ``make signoff`` with the sign-off command's release bars:
release 1.0's and Hear-Net B's layouts side by side from synthesis to the GDS, release 1.0's whole
sign-off (out build/signoff/release), the project's checks and its views' summary, then release
1.1's ECO on release 1.0's routed database with its whole sign-off (build/signoff/release_eco), its
checks and its views' summary, and last B's whole sign-off (build/signoff/release_b) and B's checks.
It ended after 5,215 s (87 min) by the run's own timer with exit code 2: all three configurations
gave SIGNOFF PASS, and B's checks failed on B's own clock targets (below), so the views' summary of
B, the last step, did not run inside it and was run afterwards by hand in the same build with B's
check variables (it reads the same views and the same sign-off report).

Two earlier starts were stopped: one at commit 7f7cd9b after 20 minutes, in release 1.0's sign-off,
to take in run 57's trunk rule (its release 1.0 and B layouts had come out as layout runs 40 and 55
byte for byte), and one at commit e840c88 after 5 minutes, because b.mk still named run 55 for B's
views.

All three layouts came out byte for byte as their layout runs, release 1.0 as run 40 and release
1.1 as run 41 (the same hashes as release 1.1's release run), and B as run 57 (runs/b_clock_balance.rst):

.. code-block:: text

   b96170b47c4d83294834cdd3ad239723a98b5ba403b96c3244fd785c998fc806  build/flow/7_route.def
   d85cf8d06d6feb138f7e63589231ae871b30efde1fb7bdd12c97d88d170b68e2  build/flow/hearnet.gds
   69c507df8e677959c2de89f34cf5e06cdec0867af62441e97bcffa9d002a0c29  build/eco/flow/7_route.def
   60219eb41e81d3464ed68b939d103744667f1698d5767199af366e1a55e46b78  build/eco/flow/hearnet.gds
   9e56a36077dd2bff8316d9dfc9e5f2f7e0222e1287e74b4c678c09a317f58d9d  build/b/eco_flow/7_route.def
   d26b10929a06149bbfd74938e034cdeb7579ce2b6581539a73c05320c88db9a0  build/b/eco_flow/hearnet.gds

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hearnet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hearnet_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hearnet_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

B's record check passed (18 of 18) against the rows that sign-off run 8 wrote for run 50, so
runs/signoff.csv was not renewed. ``signoff lock`` passes on the commit.

Excerpt of B's sign-off (notes left out):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 416 s
   PASS  slack        42 of 42 items passed, 634 s
   PASS  power        5 of 5 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1194 s
   PASS  lvs          11 of 11 items passed, 1358 s
   PASS  routing      6 of 6 items passed, 1396 s
   PASS  gatesim      24 of 24 items passed, 1583 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1670 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Two of its notes bear on B: DRC held the nets with the trunk's non-default rule to the LEF's
spacing, not to the rule's double spacing, and checked no density.

B's checks
----------

.. code-block:: text

   PASS outline: die area and 318 pin shapes of build/b/eco_flow/7_route.def as frozen
   PASS scan-check: 8 chains of 1224/1224/1223/1223/1223/1223/1223/1223 flops in build/b/eco_flow/7_route.odb
   PASS xcheck: RTL and build/eco/synth/hearnet.v, 400 cycles after reset
   PASS equiv: netlist of build/b/eco_flow/7_route.odb equal to the RTL (77 s)
   MISS clk_line insertion, func slow: 2.858 ns, limit 2.850 ns
   MISS clk_line skew with SRAMs, func slow: 0.523 ns, limit 0.500 ns
   FAIL clock-report: exit 1 after 21 s, see build/b/clk/clock_report.txt
   hold table: hold-fix cells take 1.783% of the standard-cell area, budget 2.0%
   PASS hold-table (1 s)
   PASS electrical-margin (11 s)
   views-check: 12 passed, 0 failed

The floorplan check of B passed with its bad case refused. The clock report fails only on B's own
targets of 2.85 and 0.50 ns; the specification's 3.0 and 0.6 ns are met. Release 1.0's and release
1.1's checks all passed, as in release 1.1's release run.

Release 1.0, release 1.1 and Hear-Net B
---------------------------------------

Every figure comes from this run: the sign-off reports, ``make clock-report`` (slow extraction),
``make hold-table`` and ``make electrical-margin`` of each configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 40)
     - Release 1.1 (run 41)
     - Hear-Net B (run 57)
   * - die (um), area (um2)
     - 2070.72 x 1693.44, 3,506,640
     - 2070.72 x 1693.44, 3,506,640
     - 2137.44 x 1640.52, 3,506,513
   * - aspect
     - 1.223
     - 1.223
     - 1.303
   * - utilisation
     - 62.3%
     - 62.4%
     - 63.6%
   * - setup, worst (func slow)
     - +0.157 ns
     - +0.157 ns
     - +0.128 ns
   * - hold, worst (func and shift fast)
     - +0.063 ns
     - +0.063 ns
     - +0.025 ns
   * - hold-fix cells: macro / scan / other / crossing
     - 1.294 / 0.296 / 0.221 / 0.004, 1.815%
     - 1.291 / 0.296 / 0.236 / 0.004, 1.827%
     - 1.547 / 0.116 / 0.116 / 0.004, 1.783%
   * - clk_line insertion, func slow
     - 2.957 ns
     - 2.957 ns
     - 2.858 ns
   * - clk_line skew without / with the SRAMs, func slow
     - 0.358 / 0.557 ns
     - 0.358 / 0.557 ns
     - 0.485 / 0.523 ns
   * - SRAM advance, min / mean / max, func slow
     - 0.25 / 0.33 / 0.38 ns
     - 0.25 / 0.33 / 0.38 ns
     - 0.08 / 0.21 / 0.32 ns
   * - slew / load in hand at the worst pin
     - 15.8% / 16.7%
     - 15.8% / 16.7%
     - 18.0% / 15.8%
   * - static IR drop, VDD / VSS
     - 1.07% / 1.24%
     - 1.07% / 1.24%
     - 1.11% / 1.13%
   * - power (of it clock)
     - 200.06 mW (32.58)
     - 200.21 mW (32.60)
     - 208.89 mW (38.04)
   * - wire length
     - 5.78 m
     - 5.79 m
     - 5.88 m
   * - decap cells
     - none
     - none
     - 87,582 placed before detailed routing (1,056,079 um2, 2.93 nF by flow/decap_cap.sp), of which the ECO removed 67

Not run
-------

``make signoff`` was not run on its own: it is the same sequence without the release bars.
Dynamic supply noise is not judged by sign-off and was not analysed.

CI
--

``env HOME= bash .ci/run`` in a fresh clone of commit 8a9b5b0, with build/ linked to an empty
folder, ended with exit code 0 after 1,299 s by its own timer, with no other job on the machine.
That includes Hear-Net B's floorplan and scan check on its placement, so CI with B keeps its
30-minute aim; B's clock tree, route and ECO stay with ``make signoff``.
