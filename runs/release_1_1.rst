Release 1.1 run
===============

``make release`` ran once, in one piece, in a fresh clone of commit 983d37b with build/ linked to an
empty folder. It is ``make signoff`` with the sign-off command's release bars: release 1.0 from
synthesis to the GDS, its whole sign-off (out build/signoff/release), the project's checks and the
views' summary, and then release 1.1's patched copy, its synthesis, the ECO stage on release 1.0's
routed database, the whole sign-off of signoff/hearnet_eco.toml (out build/signoff/release_eco),
the project's checks on the ECO's database and its views' summary. It ended with exit code 0 after
6,844 s (114 min) by the run's own timer, with a layout job of the B floorplan running beside it
for most of that time.

Both layouts came out byte for byte as before, release 1.0 as layout run 40 and release 1.1 as
layout run 41 in sign-off run 6:

.. code-block:: text

   b96170b47c4d83294834cdd3ad239723a98b5ba403b96c3244fd785c998fc806  build/flow/7_route.def
   d85cf8d06d6feb138f7e63589231ae871b30efde1fb7bdd12c97d88d170b68e2  build/flow/hearnet.gds
   69c507df8e677959c2de89f34cf5e06cdec0867af62441e97bcffa9d002a0c29  build/eco/flow/7_route.def
   60219eb41e81d3464ed68b939d103744667f1698d5767199af366e1a55e46b78  build/eco/flow/hearnet.gds

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hearnet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hearnet_eco: 31 passed; not applicable: rebuilt, levels, faults

Excerpt of the second, release 1.1's (notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  bench        17 of 17 items passed, 361 s
   PASS  slack        42 of 42 items passed, 568 s
   PASS  frozen       7 of 7 items passed, 575 s
   PASS  coverage     3 of 3 items passed, 575 s
   PASS  lvs          11 of 11 items passed, 1314 s
   PASS  power        5 of 5 items passed, 1939 s
   PASS  ir           2 of 2 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 2275 s
   PASS  gatesim      24 of 24 items passed, 2371 s
   PASS  mutants      2 of 2 items passed, 2558 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

This is the first whole sign-off of release 1.1's bench with run swap_hold's parts mark again
(design review E2) and wrap (E7) and the exact write cycle. Run swap_hold passed in the bench check
and at gate level (gatesim, 24 of 24 items, against 22 for release 1.0, whose design description
has no run swap_hold).

The timing, IR and power figures of both are those of sign-off run 6: setup +0.157 ns and hold
+0.063 ns at the worst corner, IR drop 1.238% on VSS, and 200.06 mW (release 1.0) and 200.21 mW
(release 1.1). The ECO added 383 cells, removed 44 and resized and moved none.

At a release, coverage and mutants count the design's own bench alone:

.. code-block:: text

   release 1.0  lines     99.812 % (at least 90), 1064 of 1066 covered
                branches  99.104 % (at least 90), 332 of 335 covered
                all       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
                control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)
   release 1.1  lines     100 % (at least 90), 1069 of 1069 covered
                branches  99.403 % (at least 90), 333 of 335 covered; not hn_ring_node.sv:195 (else),
                          hn_stats.sv:85 (cond_then)
                all       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
                control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

Project checks
--------------

On release 1.0's database every check passed beside its bad case: the floorplan targets, the
frozen outline, the floorplan's fit limit, the views check (12 of 12), scan shift (8 chains of 1,223
or 1,224 flops), the four-state reset check, equivalence of the routed netlist with the RTL
(194 s), the clock report (14 of 14 targets), the hold table (1,809 cells, 1.815%) and the
electrical margin (16.7% of the load limit and 15.8% of the slew limit in hand).

On the ECO's database the outline, scan shift, four-state reset, equivalence with the patched RTL
(191 s), clock report (14 of 14, clk_line insertion 2.957 ns and skew with the SRAMs 0.557 ns),
hold table (1.827%, from the route stage's own list) and electrical margin (16.7% and 15.8%)
passed, and the views check gave 12 of 12.

Not run
-------

The kit's extra DRC rules and density were not run, as the sign-off command leaves them out of a
release of over 10,000 cells. Run saturate is not part of a release, and ran in CI only.
