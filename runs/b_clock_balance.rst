Hear-Net B clock balance and route hold margin
==============================================

Runs 51 to 57 take Hear-Net B's clock stage and route stage from run 48's scripts (run 50 with its
hold ECO) towards the specification's 2% hold-cell limit, which run 50 missed at 2.288%. Each run
rebuilt B from a clean build folder on a new machine through ``make build/b/eco_flow/7_route.odb``:
release 1.1's netlist, B's floorplan, placement and global route as in run 50 (the same 120 tracks
of overflow), then the clock stage, the route stage and the hold ECO. Runs 51 to 55 and 57 used 8
layout threads and run 56 used 6. Run 57 is B's layout of release 2.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 50
     - End
   * - 51
     - ``flow/clock_balance.tcl`` after the tree builder: registers and SRAM clock pins more than
       0.45 ns under the latest register get a clock buffer, SRAM leaves above that floor move up
       their branch
     - stopped at the clock stage: a buffer in front of u_hist1's and u_hist2's clock pins took them
       from 2.33 to 2.91 ns, later than any register
   * - 52
     - SRAMs left out of the buffers; each SRAM's leaf buffer sized (buf_2 to buf_16) to come as
       early as the floor allows
     - routed: 3,286 hold cells, 3.20% by the route stage's count
   * - 53
     - 52, and late branches lose a single-load clock buffer first
     - routed: hold table 2.407%
   * - 54
     - run 50's clock stage; the route stage's hold margin 0.05 ns in place of 0.1 ns
     - routed: hold table 1.756%, insertion 2.873 ns, skew with the SRAMs 0.595 ns
   * - 55
     - 54 with 53's balance, SRAM leaves not moved (kept)
     - routed: hold table 1.824%, insertion 2.880 ns, skew with the SRAMs 0.542 ns
   * - 56
     - 55 with the late branches taken down to 2.74 ns, 6 threads
     - routed: hold table 2.986%, insertion 2.878 ns, skew with the SRAMs 0.548 ns
   * - 57
     - 55 with clk_line's trunk at double width and spacing (kept)
     - routed: hold table 1.783%, insertion 2.858 ns, skew with the SRAMs 0.523 ns

The clock stage's figures are its own estimates on placement wires at the slow corner. The routed
figures come from ``make hold-table`` and ``make clock-report`` (B's limits of 2.85 and 0.50 ns) on
each run's ECO database, build/b/eco_flow.

Why run 50 missed the limit
---------------------------

Run 48's hold table (run 50 adds five cells) splits 32,099 um2 of hold cells into 22,773 um2 at the
SRAM inputs, 4,730 um2 on scan paths and 4,538 um2 between registers, and 3,910 um2 of them served
no miss in any scene, only the route stage's 0.1 ns margin on the nominal extraction. The route
stage added about 600 cells after the clock stage, most of them for scan and register paths at the
fast corner.

Clock balance (runs 51 to 53)
-----------------------------

The tree builder balances the clock gates' inputs and the channel roots as sinks, without the
subtrees under them. At run 50's clock stage the registers spread from 2.298 to 2.856 ns (mean
2.677 ns), with u_stats.row_write and u_stats.dec_sub early behind u_write_gate and
u_stats.s2_row, u_shadow's taps and the channel subtree under gate_clock_13 late, and the SRAMs from
2.33 to 2.69 ns, 0.208 ns ahead of their interface registers on average.

Run 51 put a clock buffer in front of every clock pin under a floor 0.45 ns below the latest
register, SRAMs included. An SRAM clock pin is a heavy load, and the buffer in front of u_hist1 and
u_hist2 added about 0.4 ns, so both SRAMs became the latest clock pins (2.910 and 2.883 ns). The run
was not routed.

Run 52 left the SRAMs to their leaf buffers, sized each leaf so that its SRAM came as early as the
floor allowed, and moved the leaves of u_coef0, u_coef1, u_coef4, u_stat0 and u_stat1 up their
branch to a net nearer the floor. At the clock stage the registers spread from 2.449 to 2.859 ns,
the SRAMs averaged 2.446 ns and 0.257 ns of advance, and the hold cells of the clock stage fell from
1.67% to 1.59%. After global routing, though, hold missed by 0.36 ns, and the route stage ended with
3,286 hold cells:

.. code-block:: text

   hold: 3286 cells, 0 added here, standard-cell area 1431386 um2
   hold: macro   25726.4 um2  1.797 %
   hold: cross      52.6 um2  0.004 %
   hold: scan     5350.7 um2  0.374 %
   hold: other   14720.2 um2  1.028 %

Run 53 also took out a single-load clock buffer on each branch whose registers arrived after
2.78 ns, where the net above stayed within 300 um and eight loads (two buffers, latest register
2.856 to 2.807 ns at the estimate). It ended at 2.407% in the hold table, 6,026 um2 of it for the
margin alone. Run 55 below shows that the moved SRAM leaves were the cause of the miss after
global routing: without them the route stage started from -0.10 ns of hold, not -0.36 ns.

Route hold margin (run 54)
--------------------------

The hold ECO after the route stage times every end at sign-off's extraction, both RC corners, and
pads each end under 0.05 ns. With that behind it, the route stage needs less than release 1.0's
0.1 ns on the nominal extraction. Run 54 kept run 50's clock stage and set B_ROUTE_HOLD_MARGIN to
0.05 ns for B's route stage alone. The ECO then padded 24 ends, and the hold table fell to 1.756%:

.. code-block:: text

   cause      cells   func_slow   func_fast  shift_slow  shift_fast      margin        all   share
   crossing       4         0.0         0.0        29.0        58.1         0.0       58.1  0.004%
   macro       1446     19795.1     20956.3     19336.1     20956.3       259.5    21333.7  1.526%
   scan         201        94.3      1718.2        94.3      1718.2        50.8     1769.0  0.127%
   other        137         0.0       644.1         0.0       840.1       555.2     1395.3  0.100%
   total       1788     19889.5     23318.7     19459.4     23572.7       865.5    24556.1  1.756%

Its clock tree is run 50's: 2.873 ns of insertion and 0.595 ns of skew with the SRAMs at the slow
corner, 0.005 ns inside the specification's 0.6 ns.

Both together (runs 55 and 56)
------------------------------

Run 55 is run 54 with the balance of run 53 less the moved SRAM leaves: two single-load buffers out
of the late branches, the SRAM leaves sized (twelve of the fourteen to sg13g2_buf_8; u_hist1 and
u_hist2, under the floor, kept sg13g2_buf_4, since sg13g2_buf_2 broke the 0.5 ns slew bound at their pins), and one clock buffer in
front of the earliest registers. At the clock stage:

.. code-block:: text

   clock clk_line: 9509 registers, insertion mean 2.677 min 2.298 max 2.856 ns, skew 0.558 ns
   clock balance: 2 single-load clock buffers taken out above 2.780 ns
   clock clk_line: 9509 registers, insertion mean 2.674 min 2.298 max 2.807 ns, skew 0.509 ns
   clock balance: 1 buffers raise clk_line pins to 2.357 ns
   clock clk_line: 9509 registers, insertion mean 2.674 min 2.322 max 2.807 ns, skew 0.485 ns
   clock clk_line: 14 SRAMs, mean 2.470 ns, 0.214 ns ahead of their 1467 interface registers

Routed, ``make clock-report`` gives:

.. code-block:: text

   mode   corner clock or tree         flops     min    mean     max    skew  SRAMs     min    mean     max all skew         advance  ports   worst
   func   slow   clk_line               9509   2.370   2.689   2.880   0.510     14   2.338   2.496   2.650    0.542  0.08/0.22/0.33    178  -0.115
   func   fast   clk_line               9509   0.992   1.118   1.184   0.191     14   0.967   1.029   1.081    0.217  0.05/0.09/0.13    178  -0.052
   MISS clk_line insertion, func slow: 2.880 ns, limit 2.850 ns
   MISS clk_line skew with SRAMs, func slow: 0.542 ns, limit 0.500 ns

and ``make hold-table``:

.. code-block:: text

   cause      cells   func_slow   func_fast  shift_slow  shift_fast      margin        all   share
   crossing       4         0.0         0.0        29.0        58.1         0.0       58.1  0.004%
   macro       1481     19909.4     21313.8     18483.3     21313.8       277.6    21790.9  1.548%
   scan         219        58.1      1578.5        58.1      1578.5       246.8     1825.3  0.130%
   other        214         0.0       640.5         0.0       738.5      1261.0     1999.5  0.142%
   total       1918     19967.5     23532.8     18570.4     23688.8      1785.4    25673.8  1.824%

Against run 54, run 55 has 0.053 ns less skew with the SRAMs (0.058 ns inside the specification's
limit in place of 0.005 ns), 0.007 ns more insertion and 0.068 points more hold cells. Run 55 is
kept: it leaves room under both of the specification's limits that it touches.

The estimate understates what shortening gains. The two buffers taken out drove wires to channel
subtrees, and the routed latest register (2.880 ns) stands 0.073 ns above the estimate's 2.807 ns,
against 0.017 ns in run 54. Run 56 took six buffers more with a ceiling of 2.74 ns: the estimate's
latest register stayed at 2.807 ns, the routed one came to 2.878 ns, and the route stage added hold
cells for the margin alone on scan and register paths (17,565 um2, 2.986% in all). That setting was
not kept.

Trunk rule (run 57)
-------------------

The plan asks for double width and spacing on the trunk, and run 50 had kept the default rule on
every clock net. Run 57 is run 55 with a non-default rule of twice the default width and spacing on
each clk_line net that drives only clock buffers and clock gates, 844 nets from the clock mux down
to the last buffers above the registers and SRAMs, assigned at the end of the clock stage. The
router ended with no violations, the route stage with +0.42 ns of setup and +0.05 ns of hold on the
nominal extraction, and the ECO padded 28 ends. Routed, ``make clock-report`` gives:

.. code-block:: text

   mode   corner clock or tree         flops     min    mean     max    skew  SRAMs     min    mean     max all skew         advance  ports   worst
   func   slow   clk_line               9509   2.373   2.683   2.858   0.485     14   2.335   2.494   2.652    0.523  0.08/0.21/0.32    178  -0.097
   func   fast   clk_line               9509   0.975   1.094   1.158   0.183     14   0.951   1.010   1.063    0.207  0.05/0.09/0.13    178  -0.044
   MISS clk_line insertion, func slow: 2.858 ns, limit 2.850 ns
   MISS clk_line skew with SRAMs, func slow: 0.523 ns, limit 0.500 ns

and ``make hold-table``:

.. code-block:: text

   cause      cells   func_slow   func_fast  shift_slow  shift_fast      margin        all   share
   crossing       4         0.0         0.0        29.0        58.1         0.0       58.1  0.004%
   macro       1481     20016.5     21204.9     18590.3     21204.9       268.5    21671.2  1.547%
   scan         191        58.1      1578.5        58.1      1578.5        43.5     1622.1  0.116%
   other        150         0.0       640.5         0.0       885.4       745.7     1631.1  0.116%
   total       1826     20074.5     23423.9     18677.4     23726.9      1057.8    24982.5  1.783%

Against run 55 the insertion is 0.022 ns shorter, the skew with the SRAMs 0.019 ns smaller and the
hold cells 0.041 points fewer, so the rule is kept. The latest register is still 0.008 ns over B's
2.85 ns target, and the SRAMs u_hist1 and u_hist2, at 2.335 ns the earliest clock pins, keep the
skew with the SRAMs 0.023 ns over B's 0.50 ns.

.. image:: img/b_route_run57.png
   :width: 480

The routed Hear-Net B of layout run 57, after its hold ECO.

Sign-off of run 57
------------------

Release 2.0's release run rebuilt run 57 and signed it off (runs/release_2_0.rst).

Not done
--------

Two further trials ran at 4 threads on the clock stage alone with a floor 0.50 ns under the latest
register (runs 51 and 52's scripts); their SRAM figures matched the 0.45 ns ones, and they were not
routed. A trial of run 53's balance without the moved SRAM leaves at the 0.1 ns route margin was
stopped in its route stage to free its cores. Runs 51 to 56 were not signed off, and run 55's
sign-off was stopped after 22 minutes, with every group that had ended passing, once run 57 had
been routed. The 1.5% hold target, the 2.85 ns insertion target and the 0.50 ns skew target stay
missed.
