Release 1.0 run
===============

``make release`` ran once, in one piece, in a fresh clone of commit d433fa2 with build/ linked to an
empty folder. It is ``make signoff`` with the sign-off command's release bars (``--release``, out
build/signoff/release): synthesis, the layout flow to the GDS, the whole sign-off, the project's
checks and the views' summary. It ended with exit code 0 after 1,719 s (28.7 min) by the run's own
timer. The design files are those of commit d3889c2, so this is a third rebuild of layout run 40,
and it gave the same files byte for byte:

.. code-block:: text

   b96170b47c4d83294834cdd3ad239723a98b5ba403b96c3244fd785c998fc806  build/flow/7_route.def
   d85cf8d06d6feb138f7e63589231ae871b30efde1fb7bdd12c97d88d170b68e2  build/flow/hearnet.gds

Verdict
-------

Excerpt of the sign-off command's output (notes left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  crossings    8 of 8 items passed, 119 s
   PASS  grid         7 of 7 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  electrical   19 of 19 items passed, 350 s
   PASS  corners      12 of 12 items passed, 351 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  lvs          11 of 11 items passed, 624 s
   PASS  bench        16 of 16 items passed, 667 s
   PASS  constrained  19 of 19 items passed, 783 s
   PASS  clocks       13 of 13 items passed, 784 s
   PASS  exceptions   3 of 3 items passed, 784 s
   PASS  sdc          22 of 22 items passed, 784 s
   PASS  macros       11 of 11 items passed, 813 s
   PASS  power        5 of 5 items passed, 855 s
   PASS  drc          3 of 3 items passed, 892 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  routing      6 of 6 items passed, 1049 s
   PASS  rtl          7 of 7 items passed, 1054 s
   PASS  gatesim      22 of 22 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hearnet: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv as sign-off run 5 wrote it, and
every figure was within its bound. The timing, electrical, IR, power and size figures are those of
sign-off run 5 (runs/signoff_run5.rst): setup +0.157 ns, hold +0.063 ns, IR drop 1.24%, 200.1 mW,
64,674 synthesized and 82,707 placed cells, 62.3% utilisation.

At a release, coverage and mutants count the design's own bench alone, without run saturate:

.. code-block:: text

   lines     99.812 % (at least 90), 1064 of 1066 covered; not rtl/hn_regs.sv:255, rtl/hn_regs.sv:256
   branches  99.104 % (at least 90), 332 of 335 covered; not rtl/hn_regs.sv:255 (if),
             rtl/hn_ring_node.sv:195 (else), rtl/hn_stats.sv:85 (cond_then)
   all       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

The two lines and two of the branches (the carry of SAMPLES into its upper half and the clamp of
the block energies) are reached only by run saturate, which ``make bench-saturate`` runs in CI.

Project checks
--------------

All passed in the same run, each beside its bad case: the floorplan targets, the frozen outline,
the floorplan's fit limit, the views check (12 of 12), scan shift, the four-state reset check,
equivalence of the routed netlist with the RTL (124 s), the clock report (14 of 14 targets), the
hold table (1.815%) and the electrical margin (16.7% of the load limit and 15.8% of the slew limit
in hand).
