Hear-Net B clock trees, route and GDS
=====================================

Runs 46 to 49 take Hear-Net B from run 45's global route through the clock trees, hold repair,
detailed routing, decap and fill to the GDS, with B's own stage scripts (``flow/cts_b.tcl`` and
``flow/route_b.tcl``), 8 layout threads and release 1.0's settings except those in
``flow/settings_b.mk``. ``make b-grt`` rebuilt run 45's global route first, with the same 120
tracks of overflow and a worst gcell of 3, and every run starts from that database. Runs 48 and 49
route run 47's clock tree database again with changes at the end of the route stage. After run 49
the route stage went back to run 48's, and ``make b-gds`` rebuilt run 48 byte for byte (7_route.def
d066e3b7, hearnet.gds 7553ecff), which is the database of the checks below. Run 50 mends the
last hold miss with an ECO stage on that database (see Hold ECO below).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - End
   * - 46
     - the plan's recipe, copies of the large clock gates, sink clusters up to 100 um
     - clock stage; its netlist is not proven equal to the RTL
   * - 47
     - a buffer tree behind each large clock gate in place of copies
     - routed with 0.70 ns of slew at an SRAM address pin; a faulty line of b.mk's recipe then made make delete its database
   * - 48
     - slew and load repaired once more before the decap cells
     - routed, with one SRAM address pin 0.162 ns short of hold at sign-off
   * - 49
     - hold repaired after that too
     - routed, the same pin short, and 917 more hold cells

The figures of the clock stage are its own timing on placement wires. Those of the routed design
come from ``make clock-report``, ``make hold-table`` and ``make electrical-margin`` on run 48's
database with B's check variables (``make b-checks``), at sign-off's slow extraction where they say
so, and from the sign-off command's slack and electrical checks (``signoff run
signoff/hearnet_b.toml --only slack,electrical``).

Clock tree
----------

The plan's recipe builds a subtree in each channel before the tree builder, and gives the builder
sg13g2_buf_16 for its upper levels. Before the clock stage was written, the recipe and changes to
it were tried as clock estimates on the global route (``flow/clock_estimate.tcl``, about a minute
each, insertion at the registers on placement wires). The first estimate is the script as
committed, and ``make b-clock-estimate`` on the global route of the release 2.0 run gives its four
figures again. Each of the others ran from a copy of the script with its change. Those copies were
never committed and are lost, so their estimates cannot be rebuilt. The last column gives each
change as far as this record and the history of the clock scripts show it.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean / latest (ns)
     - Skew (ns)
     - SRAMs ahead (ns)
     - Change against ``flow/clock_estimate.tcl``
   * - the plan's recipe
     - 2.681 / 2.886
     - 0.401
     - 0.186
     - none (channel subtrees first, ``-tree_buf sg13g2_buf_16`` from ``flow/settings_b.mk``)
   * - channel subtrees kept from the builder (dont_touch)
     - 2.944 / 3.105
     - 0.421
     - 0.235
     - the channel subtrees' nets set dont_touch before the tree builder, by commands that were not kept
   * - the same, each channel root driving the trunk level itself
     - 2.915 / 3.051
     - 0.374
     - 0.121
     - as the row above, with each channel root driving the trunk level itself (one buffer level fewer). ``flow/channel_clock.tcl`` never held this change, so its code cannot be reconstructed
   * - gate copies for every 64 loads
     - 2.537 / 2.784
     - 0.503
     - 0.255
     - a copy of each clock gate for every 64 of its loads before the tree builder. The copying code was never committed (``build_gate_trees`` is run 47's replacement for it), and whether the dont_touch of the rows above stayed is not recorded
   * - gate copies, builder's channel buffers joined in three passes
     - 2.537 / 2.749
     - 0.494
     - 0.251
     - as the row above, with ``keep_clock_leaves clkbuf_`` run three times in place of once, as ``flow/cts_b.tcl`` runs it
   * - the same with sink clusters up to 100 um (run 46)
     - 2.524 / 2.658
     - 0.463
     - 0.215
     - as the row above, with ``-sink_clustering_max_diameter 100`` in place of 60 (``B_CTS_CLUSTER_DIAMETER``). Run 46's own stage script was not kept either
   * - no gate copies, clusters up to 100 um
     - 2.854 / 3.152
     - 0.587
     - 0.167
     - ``-sink_clustering_max_diameter 100`` without gate copies. Whether ``keep_clock_leaves`` ran three times is not recorded
   * - gate subtrees, gates in the middle of their loads (run 47)
     - 2.678 / 2.857
     - 0.558
     - 0.208
     - ``build_gate_trees 64 8 sg13g2_buf_8 sg13g2_buf_16`` after the channel subtrees, clusters up to 100 um and three passes of ``keep_clock_leaves``, as in run 47's clock stage. Its mean and latest are 0.001 ns above that stage's first tree report (2.677 / 2.856 ns), which the record does not explain

Three causes were found by following the latest registers back to the clock mux.

The tree builder builds trees on the nets behind the channel subtrees as well. Behind the leaf
``channel_clock_14_leaf65865`` in stat2_stat3 it put a buffer of its own with seven loads at
(658.6, 763.6) um, above the statistics column, so the leaf drove a wire round the column with
0.273 ns of slew and its registers came last, at 2.886 ns. Kept from the builder with dont_touch
(CTS-9354 for each of their nets), the subtrees count as sinks with their own delay, and the builder
then delays the whole tree to the deepest of them, 0.2 to 0.3 ns later. The stage therefore lets
the builder work below the subtrees and joins the buffers whose loads all stand in one channel to
that channel. A buffer joins only once all its loads have, so ``keep_clock_leaves`` now runs three
times (45, 7 and 3 buffers joined in the first estimate).

The clock gates of the shadow filter and the statistics each drive 114 to 960 registers spread over
up to 1.3 x 1.3 mm (``u_shadow.u_mult_bank.u_gate``: 960 loads from x = 807 to 2103 um and
y = 174 to 1459 um). The builder reached these gates up to 1.75 ns before its last register
(CTS-0927), and built the branches behind them as binary trees, often with chains of single-load
buffers to balance them. Copies of each gate for every 64 loads took 0.15 ns off the mean, but the
equivalence checker could not prove the netlist of run 46: it named the 76 copies as registers
without partner and gave no answer (exit 2), also with the gates read as enables and with cloned
gates allowed. In run 47 each gate with over 64 loads instead moves to the middle of its loads and
drives them through a buffer tree of its own, built like the channel subtrees. That is 0.2 ns
later than the copies, and its netlist is proven equal to the RTL (230 s).

Sink clusters of up to 100 um in place of 60 um let the leaves take their eight registers more
often: 1,675 leaf buffers in place of 2,301 in the estimate with gate copies.

Run 47's clock stage read:

.. code-block:: text

   channel clocks: 20 subtrees in 8 channels, 14 SRAM leaves
   clock gates: 21 gates with over 64 loads drive a buffer tree
   clock clk_line: 9509 registers, insertion mean 2.677 min 2.298 max 2.856 ns, skew 0.558 ns
   clock clk_line: 14 SRAMs, mean 2.492 ns, 0.208 ns ahead of their 1467 interface registers
   clock insertion: clk_line 2.677 ns, clk_ring 2.236 ns
   clock insertion: clk_line 2.677 ns, clk_ring 2.825 ns

The ring tree takes four delay cells at its root, as in release 1.0's clock stage. After the third
it was 0.441 ns earlier than the line tree, over the 0.3 ns allowed, and after the fourth 0.148 ns
later.

On the routed database of run 48, with sign-off's capacitance on routed wires, ``make
clock-report`` met 12 of its 14 targets. The latest register and the skew with the SRAMs stay within
the specification's 3.0 and 0.6 ns but miss B's 2.85 and 0.50 ns:

.. code-block:: text

   mode   corner clock or tree         flops     min    mean     max    skew  SRAMs     min    mean     max all skew         advance
   func   slow   clk_line               9509   2.299   2.677   2.894   0.596     14   2.328   2.504   2.662    0.596  0.11/0.21/0.30
   func   slow   clk_ring                283   2.825   2.835   2.840   0.016      0       -       -       -    0.016               -
   MISS clk_line insertion, func slow: 2.894 ns, limit 2.850 ns
   MISS clk_line skew with SRAMs, func slow: 0.596 ns, limit 0.500 ns

The routed tree read 0.038 ns later at its latest register than the clock stage (2.856 ns), against
0.14 ns in release 1.0, and its mean did not move. The skew is not the SRAM advance: the earliest
clock pin is a register's (2.299 ns), 0.378 ns under the mean, and the SRAMs stand 0.21 ns ahead of
their own interface registers on average (0.11 to 0.30 ns). The early registers lie behind the
gate subtrees, which the builder reaches early and balances only roughly; the run 46 estimate with
gate copies had 0.463 ns. So both misses come from the clock gates, whose loads spread over the die
in this floorplan, and the copies that cure it cannot be proven.

Hold
----

Each net into SRAM data, mask or address pins that misses 0.15 ns of hold after the tree gets one
sg13g2_dlygate4sd3_1 in front of its macro pins, as in release 1.0. In run 47 that was 781 nets,
and repair then padded the rest with 0.08 ns in hand. The clock stage ended with hold met and
these shares of the standard-cell area (1,386,298 um2):

.. code-block:: text

   hold: 1695 cells, 0 added here, standard-cell area 1386298 um2
   hold: macro   20709.6 um2  1.494 %
   hold: cross      58.1 um2  0.004 %
   hold: scan     1703.7 um2  0.123 %
   hold: other     729.4 um2  0.053 %

The delay cells alone are 0.92 points (781 of 16.33 um2). At the slow corner the SRAM asks about
1.05 ns of hold for a sharp data edge, and with 0.21 ns of advance one delay cell (0.58 to 0.71 ns)
leaves up to 0.44 ns to pad (run 46: 754 endpoints, -0.441 ns before repair). The route stage then
added hold cells in every round of its repair on detailed routes, most of them for scan and
register paths: after detailed routing 418 endpoints missed hold in run 47, where the routed clock
nets read other arrivals than the placement estimates of the clock stage. Run 47 left the route
stage with 2,301 hold cells:

.. code-block:: text

   hold: 2301 cells, 74 added here, standard-cell area 1405832 um2
   hold: macro   22651.0 um2  1.611 %
   hold: cross      58.1 um2  0.004 %
   hold: scan     4730.1 um2  0.336 %
   hold: other    4537.8 um2  0.323 %

That is 2.27% by the flow's count, over both the 1.5% aimed at and the 2% limit. Run 49 added a
hold repair with 0.1 ns in hand after the last slew repair, before the decap cells. It found 3
endpoints under the margin and padded 913, which took hold cells to 3,218 (3.20%), and the pin it
was meant for was still short after the final route, so that change was taken back.

``make hold-table`` on run 48 gives 2.283% and fails its 2% limit. It also finds 15 hold cells
whose cell differs from the stage's list, because the last slew and load repair resized them after
the list was written. The route stage now writes the list again after that repair, which renames
nothing, so the layout stays as it is (not rebuilt since).

.. code-block:: text

   cause      cells   func_slow   func_fast  shift_slow  shift_fast      margin        all   share
   crossing       4         0.0         0.0        29.0        58.1         0.0       58.1  0.004%
   macro       1537     19835.0     22224.6     19376.0     22224.6       430.0    22772.5  1.619%
   scan         405        94.3      3946.3        94.3      3946.3       783.8     4730.1  0.336%
   other        355         0.0      1841.6         0.0      1841.6      2696.2     4537.8  0.323%
   total       2301     19929.4     28012.5     19499.4     28070.6      3910.0    32098.6  2.283%

Decap and fill
--------------

The decap cells go in after the last repair that places cells, and the router runs once more
with them in place. The first run put only decap cells into the gaps and stopped on a gap of one
site (DPL-0002), so one call now takes the decap cells and sg13g2_fill_2 and sg13g2_fill_1 for what
is narrower than a decap. Neither the Liberty nor the LEF gives a decap cell's capacitance, so it
was taken from an AC simulation of the kit's netlist at 1.2 V, typical corner
(``flow/decap_cap.sp``): 17.9 fF for sg13g2_decap_4 and 35.5 fF for sg13g2_decap_8. Run 48's
route log:

.. code-block:: text

   decap: sg13g2_decap_8   77114 cells    979409.5 um2    2737.5 pF
   decap: sg13g2_decap_4   10346 cells     75087.1 um2     185.2 pF
   decap: all              87460 cells   1054496.6 um2    2922.7 pF

The router found 660 violations when it started on the design with the decap cells, and left 0.


Timing and margins
------------------

A copy of run 48's DEF and GDS was judged by the sign-off command's slack and electrical checks
alone (``--only slack,electrical``, into build/b/signoff_only_1). Electrical passed, with the worst slew
0.514 ns of 0.5952 ns at u_capture.u_hist1.u_mem/A_REN (13.6% in hand). Slack failed on one
endpoint in both modes at every corner:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.1619 ns (at least 0), u_stats.stat_addr[3]$_DFFE_PP_/Q to u_stats.u_stat0.u_mem/A_ADDR[3]; 1 of 20910 endpoints miss, by 0.1619 ns in all
   figures: period_ns=6.51 setup_slack_ns=0.10861 hold_slack_ns=-0.16193

Setup holds +0.109 ns at the slow corner (u_capture.clearing to u_shadow.mem_addr[11]), against
+0.39 ns on the flow's nominal extraction. The same pin was met with 0.10 ns in run 47, which ended
with the routed repair, so the slew and load repair after it or the last route round the decap
cells took the time away. The flow times that net on global routes between the two, and only the
final route shows it.

``make b-gds`` then rebuilt run 48, and the same checks on it (build/b/signoff_only_2) gave the same
figures to the last digit. ``make electrical-margin`` with a 15% margin passed on it: 17.2% of the
load limit in hand at the worst pin (244.6 of 300 fF at load_slew15961/X) and 15.7% of the slew limit
(2.114 of 2.507 ns at u_capture.hist_field2[7]$_SDFFE_PP1P_/D; the worst SRAM pin is 0.490 of
0.595 ns at u_stats.u_resid0.u_mem/A_DIN[51]).

Project checks
--------------

``make b-checks`` on run 48 stops at the clock report, so the hold table, the electrical margin
and the views were run after it with the same variables:

.. code-block:: text

   floorplan check: 0 failures, 78530 cells, utilisation 0.598, chains [1223, 1223, 1223, 1223, 1223, 1223, 1224, 1224]
   PASS outline: die area and 318 pin shapes of build/b/flow/7_route.def as frozen
   PASS scan-check: 8 chains of 1224/1224/1223/1223/1223/1223/1223/1223 flops in build/b/flow/7_route.odb
   PASS xcheck: RTL and build/eco/synth/hearnet.v, 400 cycles after reset
   PASS equiv: netlist of build/b/flow/7_route.odb equal to the RTL (163 s)
   FAIL clock-report: exit 1 after 36 s, see build/b/clk/clock_report.txt
   FAIL hold-table: exit 2 after 2 s, see build/b/clk/hold/hold_table.txt
   PASS electrical-margin (19 s)
   views-check: 12 passed, 0 failed

The frozen outline of B (``tests/cases/outline_b_frozen.txt``) was written from the power grid DEF
of this floorplan, so the check holds the routed DEF to the die and pins that the floorplan set.

Before and after
----------------

Release 1.0 is layout run 40 at sign-off run 5. B is run 48, measured as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40
     - Run 48
     - B's target
   * - clk_line insertion, func slow
     - 2.957 ns
     - 2.894 ns
     - 2.85 ns
   * - skew with the SRAMs, func slow
     - 0.557 ns
     - 0.596 ns
     - 0.50 ns
   * - SRAM advance, min / mean / max
     - 0.25 / 0.33 / 0.38 ns
     - 0.11 / 0.21 / 0.30 ns
     -
   * - clk_ring against clk_line, func slow
     - 0.030 ns
     - 0.158 ns
     - 0.3 ns
   * - hold-fix cells
     - 1.815%
     - 2.283%
     - 1.5%
   * - setup, sign-off, slow corner
     - +0.157 ns
     - +0.109 ns
     - met
   * - hold, sign-off, worst
     - +0.063 ns
     - -0.162 ns (one pin)
     - met
   * - slew and load in hand at the worst pin
     - 15.8%, 16.7%
     - 15.7%, 17.2%
     - 15%
   * - decap cells
     - none
     - 87,460 cells, 1,054,497 um2, 2.92 nF
     -
   * - route stage, wall time
     - not recorded
     - 622 s (``make b-gds``, route and GDS)
     -

Hold ECO
--------

Layout run 50 is an ECO stage on the routed database of run 48, as ``make b-gds`` rebuilds it
(``flow/eco_b.tcl``, ``make b-final``, into build/b/eco_flow). The route stage repairs hold before
its last slew repair and the final route, and the miss shows only after them. The ECO stage times
the routed wires as sign-off does, with every capacitance of the nominal extraction scaled by 1.12
at the slow corner and 0.88 at the fast one, in func and shift. It found the miss that sign-off
reports, at -0.16 ns (func slow, against -0.162 ns at sign-off), and four ends under its margin of
0.05 ns at the fast corner only:

.. code-block:: text

   eco: 5 ends under 0.05 ns of hold
   eco: u_stats.u_stat0.u_mem/A_ADDR[3] under the margin in func_slow,func_fast,shift_slow,shift_fast
   eco: u_stats.s2_row[160]$_DFF_P_/SCD under the margin in func_fast,shift_fast
   eco: u_stats.u_stat1.u_mem/A_REN under the margin in func_fast,shift_fast
   eco: u_stats.u_stat1.u_mem/A_MEN under the margin in func_fast,shift_fast
   eco: u_stats.u_stat0.u_mem/A_WEN under the margin in func_fast,shift_fast
   eco: 13 sg13g2_decap_8 removed
   eco: 1 sg13g2_decap_4 removed
   eco: 5 delay cells added on 10 nets
   eco: 0 ends miss hold after the ECO

Each of these ends gets one sg13g2_dlygate4sd3_1 in front of its pin (``insert_buffer -load_pins``),
and the four in front of SRAM pins join their SRAM's channel group. The rows are full of decap
and fill cells, so each delay cell takes the place of the nearest run of abutting decap and fill
cells that is wide enough for it, inside its group's region. A decap that would touch the new cell
is removed as well, since a decap beside a cell placed after the route can break Metal1 spacing
(M1.b), and the gaps are filled with sg13g2_fill_* cells only. All other cells stay locked through
legalisation. The wires of the 10 touched nets are removed, and the global and detailed routers
route them again (one short on Metal2 in the first pass, 0 violations at the end, 0 antenna
violations). The hold list of the stage starts from the route stage's list and names the five
cells (four for SRAM pins, one for a scan input).

On the ECO's own timing, u_stat0's A_ADDR[3] went from -0.09 to +0.21 ns of hold at func fast, and
its setup slack is +5.27 ns at func slow. The worst slew at a touched pin is 0.07 ns of 0.38 ns
(A_ADDR[3], fast corner), and no touched driver carries more than 0.02 pF of its 0.30 pF limit.
Three builds from the same route database gave the same DEF and GDS byte for byte (7_route.def
6c25f67a, hearnet.gds 56b02ce8). The stage and its GDS take 70 to 80 s with 8 threads, against
622 s for the route stage and GDS.

The sign-off command's slack and electrical checks on run 50 (``--only slack,electrical``, into
build/b/signoff_only_eco_2) both passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        42 of 42 items passed, 240 s
   figures: period_ns=6.51 setup_slack_ns=0.10861 hold_slack_ns=0.068925

The worst hold is now at the fast corner (+0.069 ns, u_stats.resid_value[3]$_SDFF_PP0_/Q to
u_stats.u_resid0.u_mem/A_DIN[51]), and setup and the worst slew did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 50
   * - hold, sign-off, worst
     - -0.162 ns (u_stat0 A_ADDR[3], every corner)
     - +0.069 ns (fast corner)
   * - setup, sign-off, slow corner
     - +0.109 ns
     - +0.109 ns
   * - worst slew at sign-off, slow corner
     - 0.514 of 0.5952 ns
     - 0.514 of 0.5952 ns
   * - hold cells (``make hold-table``)
     - 2,301, 2.283%
     - 2,306, 2.288%
   * - decap cells
     - 87,460
     - 87,446
   * - design area
     - 2,198,449 um2
     - 2,198,530 um2

The stage's own hold summary divides by all standard cells with the decap cells (2,460,624 um2),
so its shares are smaller than those of the hold table, which count as the route stage does.

``make b-checks`` on run 50 stops at the clock report again, on the same two misses as run 48
(the ECO touched no clock net), and the hold table, the electrical margin and the views were run
after it with the same variables:

.. code-block:: text

   PASS outline: die area and 318 pin shapes of build/b/eco_flow/7_route.def as frozen
   PASS scan-check: 8 chains of 1224/1224/1223/1223/1223/1223/1223/1223 flops in build/b/eco_flow/7_route.odb
   PASS xcheck: RTL and build/eco/synth/hearnet.v, 400 cycles after reset
   PASS equiv: netlist of build/b/eco_flow/7_route.odb equal to the RTL (172 s)
   MISS clk_line insertion, func slow: 2.894 ns, limit 2.850 ns
   MISS clk_line skew with SRAMs, func slow: 0.596 ns, limit 0.500 ns
   FAIL clock-report: exit 1 after 34 s, see build/b/clk/clock_report.txt
   FAIL hold-table: exit 1 after 2 s, see build/b/clk/hold/hold_table.txt
   PASS electrical-margin (21 s)
   views-check: 12 passed, 0 failed

The route stage now writes its hold list after the last slew and load repair, so the hold table
finds every cell of the list with its own cell and fails only on its 2% budget, which the five
delay cells raise from 2.283% to 2.288% (82 um2). The electrical margin keeps 17.2% of the load
limit and 15.7% of the slew limit in hand at the worst pins, the same pins as in run 48.

Not checked on run 50: the whole sign-off, with DRC (M1.b beside the new cells among it), LVS,
antennas in the GDS and the static drop. A first build of the stage removed only the decap and fill
cells under the new cells, so a decap could touch one of them. It passed the same slack and
electrical checks with the same figures (build/b/signoff_only_eco_1), and the stage was then
changed to remove those neighbours too, which is run 50 as recorded here.

Hazards of the plan
-------------------

The plan's review named these hazards. Each is answered here with the runs that touched it.

B1, the skew budget. At the clock stage of run 47 the latest register stood 0.179 ns above the mean
(2.856 against 2.677 ns) and the SRAMs 0.208 ns ahead of their interface registers, 0.558 ns of
skew with the SRAMs in all. On the routed run 48 the SRAMs kept 0.21 ns of advance, but the earliest clock pin is a register 0.378 ns under the mean, and the skew with the SRAMs came to 0.596 ns.

B2, the advance from the channel subtree. The SRAM leaf hangs from the channel root, two buffer
levels above the registers' leaves, and gave 0.208 ns (run 47) and 0.215 ns (run 46), between the
review's 0.12 to 0.18 ns and the plan's 0.25 to 0.30 ns. With the root driving the trunk level
itself, one level less, the estimate gave 0.121 ns.

B3, hold cells. The review was right: the delay cells in front of the SRAM inputs took 0.92 points
on their own in run 47, and hold cells came to 2.27% after routing. Run 48 ends at 2.283%, of which 1.619 points serve the SRAM inputs.

B7, clk_ring's match in shift. It is kept: the clock stage puts delay cells at the ring tree's root
as release 1.0's does (four in run 47, 0.148 ns after the line tree). On the routed run 48 clk_ring's mean is 0.158 ns from clk_line's (func slow) and the ring tree 0.166 ns from the line tree in shift.

B8, clock gates inside a channel. The channels keep one root for each clock net that reaches them,
gated nets included (20 roots in 8 channels), and a gated net's root hangs from the gate's own
buffer tree outside the channel. No gate stands inside a channel.

B9, how the tree builder treats the subtrees. It counts the root of a built subtree as a sink with
the subtree's delay behind it, but builds trees of its own on every net below it unless the net is
kept with dont_touch. Kept, the whole tree came 0.2 to 0.3 ns later (estimates above); left free, it
padded some channel leaves with buffers outside the channel, which three passes of
``keep_clock_leaves`` bring back in.

B11, slew margin at long trunk nets. No trunk net was the worst pin: the worst slews were at SRAM
pins behind hold cells (0.70 ns at u_capture.u_hist2.u_mem/A_ADDR[0] in run 47, 0.514 ns at
sign-off at u_capture.u_hist1.u_mem/A_REN in run 48). ``make electrical-margin`` on run 48 keeps 15.7% of the slew limit and 17.2% of the load limit in hand.

B12, decap before detailed routing against later repair and rule M1.b. The decap cells go in once
the last repair has placed its cells, and the router runs with them (660 violations at its start,
0 at its end in run 48). Any later change of cells, such as an ECO, has to take the decap cells
out where it places cells and route again, as the ECO of release 1.1 does with remove_fillers.
Sign-off's DRC was not run on B, so M1.b itself is unchecked.

B16, scan chains. ``make b-check-floorplan`` passes on the placement of runs 46 to 49: 8 chains of
1,223 or 1,224 flops, within 0.1% of each other, with a lockup latch wherever a chain passes from
the ring tree to the line tree. ``make scan-check`` shifts through all eight chains of the routed run 48.

Not checked
-----------

The whole sign-off of B was not run, so DRC (rule M1.b beside the decap cells among it), LVS,
antennas, the static drop on the routed grid (only run 45's placement estimate, 0.94% on VDD and
0.97% on VSS, stands) and the goals were not judged on a routed B.

The plan's double width and spacing for the trunk on Metal4 and Metal5 was not tried, and every
clock net keeps the default rule.

The route stage's global route of runs 47 and 48 overflowed by 1,290 tracks (worst gcell 11), against
120 before the clock tree, and detailed routing still ended with 0 violations. Where that overflow
lies was not looked at.

The hold miss at u_stats.u_stat0.u_mem/A_ADDR[3] was open after run 48. The net is timed on global
routes between the last slew repair and the final route, so run 50 repairs it on extracted wires
after the final route (see Hold ECO). No shared stage script of release 1.0 was changed, so
release 1.0 was not rebuilt.
