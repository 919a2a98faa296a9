Closing release 2.0
===================

Release 2.0's release run ended with exit code 2 on B's own clock targets, and its views carried
parasitics of our own rather than sign-off's. This record covers the changes that close those
points, what they uncovered about releases 1.0 and 1.1, and the second release run of release
2.0. No layout changed: every DEF and GDS below has the hash of release 2.0's first release run.

Design targets and listed misses
--------------------------------

The clock report and the hold table now judge two kinds of figure apart. The specification's bars
(clk_line insertion 3.0 ns, skew with the SRAMs 0.6 ns, hold-only cells 2%, the 0.3 ns match of
the trees, the port registers' 0.5 ns) fail a check whenever they are missed. A configuration's own
design targets, B's 2.85 ns, 0.50 ns and 1.5%, fail it only when missed without a row in
signoff/pending, and a row fails once its target is met, once the check is no longer given that
target, or when its figure is not the one measured now. A row reads, for example::

   hearnet_b.line_skew  figure 0.562 ns, target 0.50 ns, best 0.562 ns in layout run 57, cause ...

The key holds no colon, so it is the project's own row and not one of sign-off's items. Whether the
release bars accept such rows was tried with a whole run of signoff/hearnet_b.toml with
``--release`` on release 2.0's database, with B's three rows in signoff/pending. It ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hearnet_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

so the rows stand in signoff/pending, and ``signoff lock`` passes with them.

On B's own clock records, a pending list without B's rows, and the rows with the insertion
target raised to 2.95 ns so that it is met, each fail (tests/clock_report.py of commit 16e4669):

.. code-block:: text

   MISS target hearnet_b clk_line insertion, func slow: 2.932 ns, target 2.85 ns, and ... lists no row hearnet_b.line_insertion
   MISS target hearnet_b clk_line skew with SRAMs, func slow: 0.562 ns, target 0.50 ns, and ... lists no row hearnet_b.line_skew
   clock report: 14 of 14 bars met, 0 of 2 design targets met and 0 listed as missed, 2 target rows failed   (exit 1)

   STALE target hearnet_b clk_line insertion, func slow: 2.932 ns meets the target 2.95 ns, so the row hearnet_b.line_insertion in signoff/pending must go
   LISTED MISS target hearnet_b clk_line skew with SRAMs, func slow: 0.562 ns, target 0.50 ns, best 0.562 ns in layout run 57, cause ...
   clock report: 14 of 14 bars met, 1 of 2 design targets met and 1 listed as missed, 1 target rows failed   (exit 1)

The summary line of the second case counted the met target as missed at commit 0d632ea, and the
commit after it corrects the count. ``make targets-bad`` runs the same three outcomes on a small
layout in CI (tests/cases/targets_bad/README.rst).

Sign-off's parasitics
---------------------

The views and the clock report had extracted the routed database themselves with the kit's nominal
rules and scaled every capacitance by 1.12 and 0.88, as sign-off scales its own. Their clock
arrivals still came out up to 0.08 ns earlier than sign-off's. Comparing the two SPEF files of
release 1.1 found the cause in the resistance, not the capacitance:

.. list-table::
   :header-rows: 1

   * - Extraction of release 1.1 (run 41), slow corner
     - Capacitance, sum over nets (pF)
     - Resistance, sum over nets (Mohm)
   * - our own, nominal times 1.12
     - 1,111
     - 3.83
   * - sign-off's
     - 1,082
     - 15.64
   * - our own, with sign-off's via resistances set first
     - not compared
     - 15.56

The layout database holds 2 ohm for each Via1 to Via4 cut, and sign-off takes 20 ohm. The views of
releases 1.1 and 2.0 and the clock report of every configuration in ``make signoff`` now take
sign-off's own files (doc/integration.rst, Parasitics).

Once the clock report and the views read the same files, their mean arrivals agreed within 1 ps,
but the port slacks differed by up to 0.084 ns. The two used different reference pins: the clock
report's were chosen by at_mean_arrival when the SDC was read, before any scene had parasitics,
and the views' at every corner, the typical one included. The clock report now reads its SDC again
once the parasitics are in, and the views choose their pins at the slow and fast corners before the
typical scenes are added. Then all 22 figures agree on both releases:

.. code-block:: text

   The views against the clock report of build/b/clk/arrivals.tsv, in ns, to agree within 10 ps
     22 of 22 figures agree
   The views against the clock report of build/eco/clk/arrivals.tsv, in ns, to agree within 10 ps
     22 of 22 figures agree

clk_line insertion of releases 1.0 and 1.1
------------------------------------------

With sign-off's extraction, the clock report gives these figures for the same three layouts:

.. list-table::
   :header-rows: 1

   * - Figure, func slow
     - Bar
     - Release 1.0 and 1.1, own / sign-off's extraction
     - Hear-Net B, own / sign-off's extraction
   * - clk_line insertion, latest register, derates included
     - 3.0 ns
     - 2.957 / 3.047 ns
     - 2.858 / 2.932 ns
   * - clk_line skew with the SRAMs
     - 0.6 ns
     - 0.557 / 0.581 ns
     - 0.523 / 0.562 ns

Release 1.0 and release 1.1 miss the specification's 3.0 ns by 0.047 ns at their latest register,
u_shadow.write_row[3]. The clock report has always taken the late arrival with the SDC's 5% late
derate on cells and nets. Without the derate the same pin is at 2.902 ns. The figure of 2.957 ns
that the earlier records give came from our own extraction, whose via resistance was a tenth of
sign-off's, so those records were wrong in saying that it was at sign-off's extraction.

The layouts of releases 1.0 and 1.1 are frozen and rebuild byte for byte, so this cannot be mended
in them. The bar stays a bar: the clock report fails on both, and ``make signoff`` and ``make
release`` fail with it. Hear-Net B meets the bar with 0.068 ns to spare and keeps its two clock
targets as listed misses, now at 2.932 ns and 0.562 ns.

CI's clock report of release 1.0 runs without a sign-off run, so it still extracts the layout
itself and gives 2.957 ns.

B's floorplan check in CI
-------------------------

CI on commit 8a9b5b0 printed 75,858 cells and utilisation 0.589 where the record of CI on 61d37a9
printed 78,530 and 0.598. Both are right. CI runs two floorplan checks, ``make check-floorplan`` on
release 1.0's placement and ``make b-check-floorplan`` on B's, and its log of 8a9b5b0 holds both:

.. code-block:: text

   floorplan check: 0 failures, 75858 cells, utilisation 0.589, chains [1223, 1223, 1223, 1223, 1223, 1223, 1223, 1224]
   floorplan check: 0 failures, 78530 cells, utilisation 0.598, chains [1223, 1223, 1223, 1223, 1223, 1223, 1224, 1224]

The first is release 1.0's and the second B's. The check counts every component of the placed DEF,
the 14 SRAMs included, and release 1.1's netlist in B has 64,930 cells and 9,786 scan flops against
release 1.0's 64,674 and 9,785, which is why only B has two chains of 1,224 flops. None of B's
placement inputs changed between the two commits, and B's placed DEF from CI on 8a9b5b0 is byte
for byte the one of release 2.0's release run on 05c9f8a. So 78,530 cells and 0.598 are B's on
both commits, and 75,858 and 0.589 release 1.0's.

Second release run
------------------

``make release`` ran in one piece in a fresh clone of commit 0d632ea, with build/ linked to an
empty folder and 8 layout threads. It ended after 7,147 s (119 minutes) by the run's own timer with
exit code 2, make's own over the signoff target's 1, which named the parts that failed:

.. code-block:: text

   MISS clk_line insertion, func slow: 3.047 ns, limit 3.000 ns
   FAIL clock-report: exit 1 after 22 s, see build/clk/clock_report.txt
   MISS clk_line insertion, func slow: 3.047 ns, limit 3.000 ns
   FAIL clock-report: exit 1 after 22 s, see build/eco/clk/clock_report.txt
   FAIL eco-signoff: checks
   FAIL signoff: checks eco-signoff

The first two lines are release 1.0's clock report and the next two release 1.1's. Every other
check of the three configurations passed, the views' summaries of all three ran inside the run,
and so did ``make density`` and ``make power-table``. B's checks printed its listed misses:

.. code-block:: text

   LISTED MISS target hearnet_b clk_line insertion, func slow: 2.932 ns, target 2.85 ns, best 2.932 ns in layout run 57, cause ...
   LISTED MISS target hearnet_b clk_line skew with SRAMs, func slow: 0.562 ns, target 0.50 ns, best 0.562 ns in layout run 57, cause ...
   clock report: 14 of 14 bars met, 0 of 2 design targets met and 2 listed as missed
   LISTED MISS target hearnet_b hold-only cells of the standard-cell area: 1.783 %, target 1.50 %, best 1.783 % in layout run 57, cause ...
   hold table: hold-fix cells take 1.783% of the standard-cell area, budget 2.0%

Verdicts under the release bars:

.. code-block:: text

   SIGNOFF PASS hearnet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hearnet_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hearnet_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

All three layouts came out byte for byte as in release 2.0's first release run:

.. code-block:: text

   b96170b47c4d83294834cdd3ad239723a98b5ba403b96c3244fd785c998fc806  build/flow/7_route.def
   d85cf8d06d6feb138f7e63589231ae871b30efde1fb7bdd12c97d88d170b68e2  build/flow/hearnet.gds
   69c507df8e677959c2de89f34cf5e06cdec0867af62441e97bcffa9d002a0c29  build/eco/flow/7_route.def
   60219eb41e81d3464ed68b939d103744667f1698d5767199af366e1a55e46b78  build/eco/flow/hearnet.gds
   9e56a36077dd2bff8316d9dfc9e5f2f7e0222e1287e74b4c678c09a317f58d9d  build/b/eco_flow/7_route.def
   d26b10929a06149bbfd74938e034cdeb7579ce2b6581539a73c05320c88db9a0  build/b/eco_flow/hearnet.gds

The picture of layout run 57 (runs/img/b_route_run57.png) therefore stands. Excerpt of B's
sign-off (notes left out):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 544 s
   PASS  lvs          11 of 11 items passed, 850 s
   PASS  routing      6 of 6 items passed, 1659 s
   PASS  power        5 of 5 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 1867 s
   PASS  ir           2 of 2 items passed, 2287 s
   PASS  record       18 of 18 items passed, 0 s

The views of release 1.1 and B passed their check, 15 of 15 each, and their summaries found all
22 clock arrivals and port slacks within 10 ps of the clock report's (doc/integration.rst,
Hear-Net B). ``make density`` found nothing above a maximum in either GDS, for example for B:

.. code-block:: text

   SUMMARY release-2.0 Metal1   : global  39.67 % (35..60), windows 37.6..42.2 % (25..75), no global shortfall: ok
   SUMMARY release-2.0 Metal2   : global  14.93 % (35..60), windows 9.0..24.0 % (25..75), fill adds >= 703,708 um2 globally, up to 102,254 um2 in the sparsest window: fill needed
   SUMMARY release-2.0 Metal5   : global  12.96 % (35..60), windows 7.2..20.2 % (25..75), fill adds >= 772,906 um2 globally, up to 113,985 um2 in the sparsest window: fill needed
   RESULT: PASS release-2.0: nothing above a maximum; shortfalls below the minima are what the chip's fill must add

The power table of the run is runs/power_release_2_0.rst, and doc/integration.rst (Metal density)
gives the density of both releases. Before this run, the kit's own density deck was run by hand on
both GDS files as a check of the density script, and it flagged the same windows of its grid at the
same densities.

Not run: ``make signoff`` on its own, which is the same sequence without the release bars.

CI
--

``env HOME= bash .ci/run`` in a fresh clone of commit 16e4669, with build/ linked to an empty folder
and nothing else running, ended with exit code 0 after 1,780 s, 20 s inside the 30-minute aim. CI on
8a9b5b0 had taken 1,299 s. The new bad cases (design targets, density, power table) take a few
seconds together, and the rest of the growth was not traced. An earlier CI run of the same commit
beside the release run took 1,831 s. In CI the clock report of release 1.0 has no sign-off run to
take parasitics from and prints 2.957 ns of clk_line insertion, which passes the bar that sign-off's
parasitics fail.
