Sign-off run 5: make signoff from a clean clone
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran once, in one piece, in a fresh clone of commit d3889c2
with build/ linked to an empty folder. It synthesized the RTL, ran the layout flow to the GDS
(layout run 40's scripts, so this is a rebuild of run 40), ran the whole sign-off command on it
with 4 jobs, then the project's checks (``make ci-checks``) and the views' summary. It ended with
exit code 0 after 2,775 s (46 min) by the run's own timer.

The rebuild gave run 40's files byte for byte:

.. code-block:: text

   b96170b47c4d83294834cdd3ad239723a98b5ba403b96c3244fd785c998fc806  build/flow/7_route.def
   d85cf8d06d6feb138f7e63589231ae871b30efde1fb7bdd12c97d88d170b68e2  build/flow/hearnet.gds

Verdict
-------

Excerpt of the sign-off command's output (notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  crossings    8 of 8 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 150 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  bench        16 of 16 items passed, 281 s
   PASS  lvs          11 of 11 items passed, 652 s
   PASS  parasitics   3 of 3 items passed, 731 s
   PASS  electrical   19 of 19 items passed, 731 s
   PASS  corners      12 of 12 items passed, 734 s
   PASS  slack        42 of 42 items passed, 734 s
   PASS  macros       11 of 11 items passed, 851 s
   PASS  routing      6 of 6 items passed, 1597 s
   PASS  coverage     3 of 3 items passed, 1603 s
   PASS  rtl          7 of 7 items passed, 1614 s
   PASS  power        5 of 5 items passed, 1964 s
   PASS  ir           2 of 2 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 2083 s
   PASS  constrained  19 of 19 items passed, 2086 s
   PASS  clocks       13 of 13 items passed, 2087 s
   PASS  exceptions   3 of 3 items passed, 2087 s
   PASS  sdc          22 of 22 items passed, 2087 s
   PASS  gatesim      22 of 22 items passed, 2097 s
   PASS  mutants      2 of 2 items passed, 2271 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hearnet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run with --record, which writes runs/signoff.csv in place
of comparing with it. The file it wrote is committed with this record, and the release run
compares with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 4 (layout run 33)
     - Sign-off run 5 (layout run 40)
   * - setup slack, func slow
     - +0.369 ns
     - +0.157 ns
   * - hold slack, func fast
     - +0.037 ns
     - +0.063 ns
   * - worst slew, slow corner
     - 0.594 of 0.5952 ns
     - 0.492 of 0.5952 ns, u_shadow.u_coef4.u_mem/A_DIN[56]
   * - worst capacitance, by slack
     - 299.4 of 300 fF
     - 44.5 of 64 fF, u_stats.u_resid0.u_mem/A_DOUT[53]
   * - static IR drop, worst rail
     - 1.19% (14.3 mV)
     - 1.24% (14.9 mV) on VSS; VDD 1.07% (12.9 mV)
   * - power, workload
     - 201.0 mW
     - 200.1 mW
   * - clock latency and skew, sign-off's figures
     - 2.80 ns, 0.37 ns
     - 2.78 ns, 0.39 ns
   * - clock slew at the registers, typical corner
     - 55 ps
     - 54 ps
   * - cells: synthesis, placed
     - 64,674, not recorded
     - 64,674, 82,707
   * - utilisation
     - 62.6%
     - 62.3%
   * - die
     - 2070.72 x 1693.44 um
     - 2070.72 x 1693.44 um (3,506,640 um2, inside the goal)
   * - coverage, lines and branches, with run saturate
     - not recorded
     - 100% and 99.7%
   * - coverage, the design's own bench alone
     - not recorded
     - 99.8% and 99.1%
   * - mutants caught, all and control
     - not recorded
     - 96.7% and 95.0%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Sign-off's notes that bear on what it judged: the macros are black boxes to DRC and LVS, density
was not checked, the RTL comparison leaves 1,205 of 33,367 compare points to 20,000 random cycles,
and compares only with scan_en and test_mode low.

Project checks
--------------

All passed in the same run on the same database, each beside its bad case, which failed as it
must: the floorplan targets, the frozen outline (die area and 314 pin shapes), the floorplan's fit
limit, the views check (12 of 12), scan shift through all eight chains, the four-state reset check,
equivalence of the routed netlist with the RTL (a complete proof with scan_en and test_mode at 0,
in 118 s), the clock report (14 of 14 targets), the hold table and the electrical margin.

.. code-block:: text

   PASS outline: die area and 314 pin shapes of build/flow/7_route.def as frozen
   views-check: 12 passed, 0 failed
   PASS equiv: netlist of build/flow/7_route.odb equal to the RTL (118 s)
   clock report: 14 of 14 targets met
   hold table: hold-fix cells take 1.815% of the standard-cell area, budget 2.0%
   ok   load: 16.7% of the limit in hand at the worst pin
   ok   slew: 15.8% of the limit in hand at the worst pin

The clock report, the hold table and the electrical margin gave the figures of layout run 40 in
runs/margins_and_rebuild.rst, to the last digit.

CI from a clean clone
---------------------

``env HOME= bash .ci/run`` ran once, in one piece, in a fresh clone of commit 264b968 (the design
files of d3889c2 with this record's first part), with build/ linked to an empty folder and no
other job on the machine. It passed, with exit code 0 after 1,006 s (16.8 min) by its own timer,
against the aim of 30 minutes. From the file times of its build folder:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - packages, the model's tests, sign-off on the RTL and bench (mutants 313 s of it)
     - 7.0
   * - saturation bench and TAPS 4 bench
     - 0.5
   * - synthesis and layout to the GDS, and the flow gate
     - 4.4
   * - sign-off's early checks on the placed design
     - 0.9
   * - the project's checks with their bad cases, views included
     - 4.0

The CI of the landing of commit d3889c2 reported a pass in 1,745 s, under the aim but with less in
hand; the difference was not examined. No part was cut.
