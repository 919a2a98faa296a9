Second whole sign-off run
=========================

The routed database of layout run 33 went through the whole sign-off command (build/snap2, DEF checksum 83a58ae6).
Run 33 was made by the committed flow from the RTL of commit 57eedb1, and a fresh clone of commit 7978eb0 rebuilt the same netlist and the same routed DEF byte for byte.
It took 41 minutes on 4 cores.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   error run: runs/signoff.csv has no row for hearnet: run once with --record, and commit it
   SIGNOFF OPEN hearnet (not signed off): 29 passed; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 1
     - Sign-off run 2
   * - setup slack, func slow
     - -0.925 ns
     - +0.369 ns
   * - hold slack, fast (both modes)
     - -0.010 ns
     - +0.037 ns
   * - slew and capacitance misses, slow corner
     - 181 and 14 pins
     - 0 and 0
   * - unlisted crossings
     - 85
     - 0
   * - registers unpaired with the RTL
     - 99
     - 0 (ring node listed as retimed, proved by make equiv)
   * - clock skew, sign-off's figure
     - 0.43 ns
     - 0.37 ns
   * - clock latency, shift slow
     - 2.83 ns
     - 2.80 ns
   * - port skew
     - 0.20 ns
     - 0.16 ns
   * - static IR drop, worst rail
     - 1.15%
     - 1.19% (14.3 mV)
   * - power, workload
     - 201 mW
     - 201 mW
   * - utilisation
     - 61.4%
     - 62.6%
   * - die
     - 3.51 mm2
     - 3.51 mm2 (2070.72 x 1693.44 um)

What moved between the runs is in the layout records (reset_trees_and_spine_ends.rst, route_reserves.rst, clock_tree_and_route.rst) and in sign-off run 1's record.
The only miss left is the record check, which needs a committed runs/signoff.csv.
A third run on the same database writes it with --record.

The electrical figures pass with almost nothing in hand: the worst slew at the slow corner is 0.594 ns against 0.595 ns (u_capture.u_hist2.u_mem/A_BM[41]), and the worst load is 299.4 fF against 300 fF, so a small change of the netlist can bring a pin back over.
The skew of clk_line with the SRAM clock pins is 0.58 ns against 0.6 ns in the project's clock report, most of it the planned advance.

Runs 3 and 4
------------

Sign-off run 3, on the same database with --record, wrote runs/signoff.csv and passed every check, and failed only because the pending row for the record no longer covered a miss.
With the row removed, sign-off run 4 on the same database gave the verdict below in 44 minutes, with the same figures as run 2.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hearnet: 30 passed; not applicable: frozen, rebuilt, levels, faults

The GDS judged was the one streamed by layout run 33; a clone's rebuilt GDS differs from it in 2,622 bytes, which were not examined, while its netlist and routed DEF are the same byte for byte.
