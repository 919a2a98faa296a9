Sign-off runs 7 and 8: Hear-Net B
=================================

Both runs judge layout run 50, Hear-Net B after its hold ECO (runs/b_route.rst), with
``signoff run signoff/hearnet_b.toml -j 8`` in the working build of commit 0681813 with the
changes of commit 54c8803, whose B scripts and settings are those committed there. That build
rebuilt run 50 from run 48's route database byte for byte three times:

.. code-block:: text

   6c25f67a81fc480d4a684a8c49a9af24a3b112cbeea7c16456567a3a8c1b8812  build/b/eco_flow/7_route.def
   56b02ce837270d9b4a2ee86f3ec1241386ece64fa3f360c513cf268ad3b2efa9  build/b/eco_flow/hearnet.gds

Neither run started from a clean clone. B's release run, ``make release`` on all three
configurations, has not been run.

Sign-off run 7
--------------

Every check passed but record, which could not run because runs/signoff.csv held no row for
hearnet_b yet. The run took 3,789 s, most of it in the kit's extra DRC rules.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  electrical   19 of 19 items passed, 250 s
   PASS  slack        42 of 42 items passed, 252 s
   PASS  power        5 of 5 items passed, 494 s
   PASS  lvs          11 of 11 items passed, 1081 s
   PASS  routing      6 of 6 items passed, 1620 s
   PASS  gatesim      24 of 24 items passed, 1622 s
   PASS  ir           2 of 2 items passed, 1952 s
   PASS  mutants      2 of 2 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 3781 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hearnet_b: run once with --record, and commit it
   SIGNOFF FAIL hearnet_b (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Hear-Net B, run 50
     - Release 1.1, run 41 (release 1.1's release run)
   * - die, aspect
     - 2137.44 x 1640.52 um, 3,506,513 um2, 1.303
     - 2070.72 x 1693.44 um, 1.22
   * - placed cells, utilisation
     - 85,351, 63.7%
     - 83,046, 62.4%
   * - setup / hold slack, worst corner (ns)
     - +0.109 / +0.069
     - +0.157 / +0.063
   * - worst slew, slow corner
     - 0.514 of 0.5952 ns (u_capture.u_hist1.u_mem/A_REN)
     - 0.501 of 0.5952 ns
   * - IR drop, VDD / VSS (limit 3%)
     - 1.106% / 1.133%
     - 1.073% / 1.238%
   * - power (mW)
     - 209.79, of which 38.08 in the clock
     - 200.21, of which 32.60 in the clock
   * - wire length (m)
     - 5.84
     - 5.79

DRC ran the kit's 862 rules, its extra rules among them, and found nothing, so rule M1.b beside the
87,446 decap cells is clean. Density was not checked.

Sign-off run 8
--------------

Sign-off run 8 is the same command with ``--record`` and 12 jobs on the same files, so that
runs/signoff.csv gains its rows for hearnet_b. It ended with exit code 0 after 3,665 s and gave
SIGNOFF PASS, with the same figures as run 7:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  lvs          11 of 11 items passed, 1166 s
   PASS  ir           2 of 2 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 3656 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hearnet_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks on the same database (``make b-checks``) passed the floorplan, outline, scan
shift on all eight chains, four-state reset, equivalence with the patched RTL (184 s), electrical
margin (15.7% of the slew and 17.2% of the load limit in hand) and views (12 of 12), and failed the
clock report on B's own targets (2.894 ns against 2.85 ns, 0.596 ns against 0.50 ns) and the hold
table (2.288% against the specification's 2%). B is therefore signed off by the sign-off command
but not releasable, as the README's Release 2.0 section says.

CI
--

``.ci/run`` in a fresh clone of commit 61d37a9, with build/ linked to an empty folder and an empty
HOME, ended with exit code 0 after 2,516 s by its own timer. It now ends with Hear-Net B's
floorplan and scan check (``make ci-b``), which found B's placement as in the working build:

.. code-block:: text

   floorplan check: 0 failures, 78530 cells, utilisation 0.598, chains [1223, 1223, 1223, 1223, 1223, 1223, 1224, 1224]
   floorplan check: the bad case failed, as it must

Sign-off run 8 ran beside it with 12 jobs for its whole length, so the 2,516 s say nothing of CI's
30-minute aim. CI alone took 1,566 s before B joined it (sign-off run 6's record).
