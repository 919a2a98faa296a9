Layout runs
===========

Each row is one run of the flow at full size, from the synthesized netlist to global route or
further. Timing is the functional mode at the slow corner with scan flops, 5% derates and 0.2 ns
setup uncertainty: with ideal clocks after placement and on global-route parasitics, and with the
built trees on the nominal extraction of the routed design. Hold is the worst routed hold slack
over func and shift at the slow and fast corners. Overflow is the global router's total over all
layers before the clock tree, and DRC the detailed router's violations at the end. Area is the
layout's design area, cells and SRAMs together.

Runs 1 to 8 read the kit's own cell Liberty (release 0.1.4) and an earlier RTL. From run 9 on,
the flow reads the views of the flow platform, which sign-off reads too (cell Liberty 0.1.3), and
the RTL of that day. Runs 16 to 19 route the placement of run 15 again, and runs 21 to 24 build on
the placement of run 19. From run 25 on, the RTL gives the coefficient port registers a plain
enable in place of a clock gate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS place / grt / routed (ns)
     - TNS place / grt / routed (ns)
     - Hold routed (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1 first full size
     - grt
     - -0.01 / not kept / -
     - -0.01 / not kept / -
     -
     - 132,811
     -
     - not kept
     - scan_stitch_order.rst
   * - 2 chains by band
     - grt
     - +0.08 / -0.15 / -
     - 0.00 / -0.47 / -
     -
     - 20,069
     -
     - 2,051,203
     - scan_stitch_order.rst
   * - 3 channels at 40% density
     - grt
     - -0.75 / -1.39 / -
     - -116.54 / -55.67 / -
     -
     - 43,706
     -
     - 2,068,186
     - channel_fences.rst
   * - 4 channel fences
     - grt
     - -0.39 / -0.36 / -
     - -3.76 / -0.67 / -
     -
     - 6,358
     -
     - 1,999,028
     - channel_fences.rst
   * - 5 Metal2 0.5, Metal3 0.25
     - grt
     - not kept / -0.32 / -
     - not kept / -0.47 / -
     -
     - 1,257
     -
     - not kept
     - channel_fences.rst
   * - 6 interface flops at their pins
     - grt
     - +0.12 / +0.26 / -
     - 0.00 / 0.00 / -
     -
     - 1,662
     -
     - not kept
     - channel_fences.rst
   * - 7 swap engine fenced east
     - grt
     - +0.17 / -0.21 / -
     - 0.00 / -0.21 / -
     -
     - 6,316
     -
     - 2,042,967
     - channel_fences.rst
   * - 8 clock corner region only
     - grt
     - +0.18 / +0.23 / -
     - 0.00 / 0.00 / -
     -
     - 1,740
     -
     - not kept
     - channel_fences.rst
   * - 9 sign-off's views
     - grt
     - -3.91 / -2.97 / -
     - -408.61 / -151.44 / -
     -
     - 1,472
     -
     - not kept
     - signoff_views.rst
   * - 10 two repair rounds, data pins only
     - grt
     - -1.60 / -1.51 / -
     - -163.23 / -59.66 / -
     -
     - 1,934
     -
     - 2,002,082
     - signoff_views.rst
   * - 11 same flow, later RTL
     - grt
     - -2.58 / -2.36 / -
     - -45.81 / -37.70 / -
     -
     - 1,413
     -
     - 2,022,947
     - signoff_views.rst
   * - 12 later RTL, flow of run 11
     - grt
     - -5.52 / -4.96 / -
     - -178.64 / -160.79 / -
     -
     - 2,465
     -
     - 2,013,895
     - reset_trees_and_spine_ends.rst
   * - 13 reset and scan_en trees, no cells at the spine ends
     - grt
     - -0.74 / -0.40 / -
     - -28.20 / -1.45 / -
     -
     - 376
     -
     - 2,013,808
     - reset_trees_and_spine_ends.rst
   * - 14 repair closes the ends within reach
     - grt
     - +0.20 / +0.20 / -
     - 0.00 / 0.00 / -
     -
     - 463
     -
     - 2,038,297
     - reset_trees_and_spine_ends.rst
   * - 15 residual channel 70 um
     - grt
     - +0.17 / +0.26 / -
     - 0.00 / 0.00 / -
     -
     - 196
     -
     - 2,025,126
     - reset_trees_and_spine_ends.rst
   * - 16 lower reserves inside the channels
     - grt
     - as 15 / +0.38 / -
     - as 15 / 0.00 / -
     -
     - 3,862
     -
     - as 15
     - route_reserves.rst
   * - 17 Metal3 0.2, Metal5 0.1
     - grt
     - as 15 / +0.38 / -
     - as 15 / 0.00 / -
     -
     - 103
     -
     - as 15
     - route_reserves.rst
   * - 18 Metal3 0.15, Metal5 0.05
     - grt
     - as 15 / +0.28 / -
     - as 15 / 0.00 / -
     -
     - 30
     -
     - as 15
     - route_reserves.rst
   * - 19 Metal5 0
     - grt
     - as 15 / +0.28 / -
     - as 15 / 0.00 / -
     -
     - 9
     -
     - as 15
     - route_reserves.rst
   * - 20 channel mouths 30 um deep
     - grt
     - +0.05 / +0.39 / -
     - 0.00 / 0.00 / -
     -
     - 49
     -
     - 2,035,194
     - route_reserves.rst
   * - 21 first clock trees and detailed route
     - gds
     - +0.17 / +0.28 / -0.67
     - 0.00 / 0.00 / -0.67
     - +0.01
     - 9
     - 0
     - 2,117,439
     - clock_tree_and_route.rst
   * - 22 gate enables copied, SRAM hold margin 0.15
     - route
     - +0.17 / +0.28 / -0.51
     - 0.00 / 0.00 / -1.59
     - +0.01
     - 9
     - 0
     - 2,127,549
     - clock_tree_and_route.rst
   * - 23 repair margins 0.3 setup, 0.08 hold after the tree
     - route
     - +0.17 / +0.28 / -0.59
     - 0.00 / 0.00 / -2.20
     - +0.03
     - 9
     - 0
     - 2,132,571
     - clock_tree_and_route.rst
   * - 24 setup repair on global routes
     - route
     - +0.17 / +0.28 / -0.12
     - 0.00 / 0.00 / -0.46
     - +0.01
     - 9
     - 0
     - 2,131,516
     - clock_tree_and_route.rst
   * - 25 repair on detailed routes, RTL without the port clock gate
     - gds
     - +0.33 / +0.32 / +0.12
     - 0.00 / 0.00 / 0.00
     - +0.04
     - 19
     - 0
     - 2,126,246
     - clock_tree_and_route.rst
   * - 26 routed margins 0.35 setup, 0.1 hold, 15% on slew and load
     - route
     - +0.33 / +0.32 / +0.37
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,127,584
     - clock_tree_and_route.rst
   * - 27 clock buffers join their channel
     - gds
     - +0.33 / +0.32 / +0.45
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,146,813
     - clock_tree_and_route.rst
   * - 28 hold cells beside their loads, 25% on slew and load
     - gds
     - +0.33 / +0.32 / +0.41
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,139,925
     - clock_tree_and_route.rst
   * - 29 load and slew repair on global routes
     - gds
     - +0.33 / +0.32 / +0.42
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,151,432
     - clock_tree_and_route.rst
   * - 30 repair's hold cells join their channel
     - gds
     - as 29
     - as 29
     - as 29
     - 19
     - 0
     - 2,151,432
     - clock_tree_and_route.rst
   * - 31 hold margins 0.15, 0.2 at the SRAMs
     - route, stopped
     - +0.33 / +0.32 / -
     - 0.00 / 0.00 / -
     -
     - 19
     -
     - not kept
     - clock_tree_and_route.rst
   * - 32 routed repair without the weakest cells
     - gds
     - +0.33 / +0.32 / +0.42
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,153,292
     - clock_tree_and_route.rst
   * - 33 every hold cell named, and moved beside its loads on global routes too
     - gds
     - +0.33 / +0.32 / +0.53
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,160,472
     - clock_tree_and_route.rst
   * - 35 SRAM advance asked at 0.30 ns; routed repair extracts every net exactly
     - gds
     - +0.33 / +0.32 / +0.38
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - -
     - margins_and_rebuild.rst
   * - 36 slew and load repaired with the margin on the routed wires
     - gds
     - +0.33 / +0.32 / +0.39
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - -
     - margins_and_rebuild.rst
   * - 37 SRAM advance back at 0.35 ns, with the route repair of run 36
     - gds
     - +0.33 / +0.32 / +0.53
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,161,108
     - margins_and_rebuild.rst
   * - 38 tree skew bound 0.1 ns in place of 0.2 ns (dropped)
     - gds
     - +0.33 / +0.32 / +0.42
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,139,060
     - margins_and_rebuild.rst
   * - 39 a sg13g2_buf_16 in front of each SRAM clock pin (dropped)
     - gds
     - +0.33 / +0.32 / +0.44
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,154,203
     - margins_and_rebuild.rst
   * - 40 each SRAM's leaf clock buffer sized down to sg13g2_buf_4
     - gds
     - +0.33 / +0.32 / +0.47
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 19
     - 0
     - 2,150,761
     - margins_and_rebuild.rst
   * - 41 release 1.1 ECO on the routed database of run 40 (make eco-route)
     - eco
     - +0.13 / - / +0.45
     - 0.00 / - / 0.00
     - +0.10
     - 2 edges (incremental)
     - 0
     - 2,153,987
     - signoff_run6.rst
   * - 42 Hear-Net B, candidate edges
     - grt
     - +0.19 / -0.57 / -
     - 0.00 / -0.57 / -
     -
     - 1,115
     -
     - 2,067,670
     - b_floorplan.rst
   * - 43 Hear-Net B, candidate middle
     - grt
     - -0.06 / -4.69 / -
     - -0.06 / -309.78 / -
     -
     - 15,364
     -
     - 2,052,587
     - b_floorplan.rst
   * - 44 Hear-Net B, candidate west_history
     - grt
     - +0.26 / -0.12 / -
     - 0.00 / -0.35 / -
     -
     - 197
     -
     - 2,065,881
     - b_floorplan.rst
   * - 45 Hear-Net B, candidate west_history_tall (picked)
     - grt
     - +0.31 / +0.15 / -
     - 0.00 / 0.00 / -
     -
     - 120
     -
     - 2,061,775
     - b_floorplan.rst
   * - 46 Hear-Net B clock tree, copies of the large clock gates
     - cts
     - +0.31 / +0.15 / -
     - 0.00 / 0.00 / -
     -
     - 120
     -
     - not kept
     - b_route.rst
   * - 47 buffer trees behind the large clock gates, decap before the last route
     - route
     - +0.31 / +0.15 / +0.38
     - 0.00 / 0.00 / 0.00
     - +0.10
     - 120
     - 0
     - 2,198,062
     - b_route.rst
   * - 48 slew and load repaired before the decap cells
     - gds
     - as 47 / +0.39
     - as 47 / 0.00
     - -0.17
     - 120
     - 0
     - 2,198,449
     - b_route.rst
   * - 49 hold repaired before the decap cells
     - gds
     - as 47 / +0.39
     - as 47 / 0.00
     - -0.17
     - 120
     - 0
     - 2,211,701
     - b_route.rst
   * - 50 Hear-Net B hold ECO on the routed database of run 48 (make b-final)
     - eco
     - as 48 / +0.11 at sign-off
     - as 48 / 0.00
     - +0.07 at sign-off
     - not reported (10 nets routed again)
     - 0
     - 2,198,530
     - b_route.rst
   * - 51 Hear-Net B clock balance, SRAM clock pins behind buffers too
     - cts
     - +0.31 / +0.15 / -
     - 0.00 / 0.00 / -
     -
     - 120
     -
     - not kept
     - b_clock_balance.rst
   * - 52 SRAM leaves moved up their branch and sized, early registers raised
     - eco
     - +0.31 / +0.15 / +0.37
     - 0.00 / 0.00 / 0.00
     - +0.02
     - 120
     - 0
     - not kept
     - b_clock_balance.rst
   * - 53 52 with single-load buffers taken out of late branches
     - eco
     - +0.31 / +0.15 / +0.37
     - 0.00 / 0.00 / 0.00
     - +0.02
     - 120
     - 0
     - not kept
     - b_clock_balance.rst
   * - 54 run 50's clock stage, route hold margin 0.05 ns
     - eco
     - +0.31 / +0.15 / +0.39
     - 0.00 / 0.00 / 0.00
     - +0.05
     - 120
     - 0
     - not kept
     - b_clock_balance.rst
   * - 55 53's balance without moving SRAM leaves, route hold margin 0.05 ns (kept)
     - eco
     - +0.31 / +0.15 / +0.40
     - 0.00 / 0.00 / 0.00
     - +0.05
     - 120
     - 0
     - 2,199,702
     - b_clock_balance.rst
   * - 56 55 with late branches down to 2.74 ns, 6 threads
     - eco
     - +0.31 / +0.15 / +0.39
     - 0.00 / 0.00 / 0.00
     - +0.05
     - 120
     - 0
     - 2,216,246
     - b_clock_balance.rst
   * - 57 55 with clk_line's trunk at double width and spacing (release 2.0)
     - eco
     - +0.31 / +0.15 / +0.42
     - 0.00 / 0.00 / 0.00
     - +0.05
     - 120
     - 0
     - 2,193,069
     - b_clock_balance.rst
   * - 58 release 2.1: spare clusters for 90% of the reach
     - eco
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - release_2_1.rst
   * - 59 spares for 80% of the reach, spare flops on the nearest ungated leaf
     - cts (stopped)
     - not kept
     - not kept
     - -
     - not kept
     - -
     - not kept
     - release_2_1.rst
   * - 60 59 with the spare flops on the root through the tree builder
     - route (stopped)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - release_2_1.rst
   * - 61 60 with two ring spare flops, no route hold margin
     - eco
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - release_2_1.rst
   * - 62 61 with a buffer at the clock pin of early SRAMs, smaller ring delay cells
     - route (stopped)
     - not kept
     - not kept
     - -
     - not kept
     - -
     - not kept
     - release_2_1.rst
   * - 63 62 with sg13g2_buf_16 at the SRAM clock pin
     - route (stopped)
     - not kept
     - not kept
     - -
     - not kept
     - -
     - not kept
     - release_2_1.rst
   * - 64 clock buffers in front of early SRAMs' leaves
     - eco
     - +0.22 / -0.10 / +0.21
     - 0.00 / -0.20 / 0.00
     - 0.00
     - 127
     - 0
     - 2,221,878
     - release_2_1.rst
   * - 65 64 with the hold touch-up at sign-off's extraction (release 2.1)
     - touch-up
     - +0.22 / -0.10 / +0.21
     - 0.00 / -0.20 / 0.00
     - 0.00
     - 127
     - 0
     - 2,221,994
     - release_2_1.rst

Runs 58 to 65 are release 2.1, Hear-Net B with spare cells, built into build/b21 with 8 layout
threads. The build folder of runs 58 to 63 was overwritten by the next run and their stage figures
were not kept; runs/release_2_1.rst says what each changed and showed. Runs 64 and 65 give the
stage logs of build/b21: runs 58 to 65 keep no hold margin at the route stage, so their routed
hold is the route stage's 0.00 ns, and the areas are after the hold ECO (run 64) and after the
touch-up (run 65). Run 65 does not lay out again: it pads run 64's database where sign-off's own
extraction leaves less than 0.02 ns of hold.

Runs 51 to 57 rebuilt Hear-Net B from an empty build folder on another machine, the same scripts
up to global route giving run 45's overflow and slack again, and change only B's clock and route
stages. Their routed slack and hold are the route stage's own, on the nominal extraction, before
the hold ECO; the areas of runs 51 to 54 were not kept, and those of runs 55 to 57 are after the ECO.

Run 41 is not a run of the flow: it edits run 40's routed database and places and routes only what
the edits touch, so it has no global route of its own before a clock tree. Its overflow is that of
the incremental global route, and its first slack is on placement estimates after the new cells
were placed.

Runs 42 to 45 are Hear-Net B: release 1.1's netlist in B's outline of 2137.44 x 1640.52 um, with
the SRAMs in three columns (``make b-grt``, into build/b/flow). Their pictures are
``runs/img/b_place_run42.png`` to ``runs/img/b_place_run45.png``. Runs 46 to 49 take B through its
own clock tree and route stages (``make b-gds``) from run 45's global route, which was rebuilt with
the same overflow, and runs 48 and 49 route run 47's clock tree again. Run 48's picture is
``runs/img/b_route_run48.png``. Run 50 edits run 48's routed database like run 41,
with a delay cell in front of each end that keeps less than 0.05 ns of hold at sign-off's
extraction, and its slack is that of the sign-off command's slack check.

The pictures of run 11 are ``runs/img/floorplan_grid.png`` (the spine and the power grid) and
``runs/img/placement.png`` (the placed cells without the grid). Those of run 33 are
``runs/img/placement_run33.png`` and ``runs/img/route_run33.png``, and that of run 40 is
``runs/img/route_run40.png``. Run 41's are ``runs/img/route_run41_eco.png`` and, for the area of
its new cells, ``runs/img/route_run41_eco_new_cells.png`` (``make eco-pictures``).

The scripts of run 33 were run once more (run 34) after a change that only adds labels to the hold
list, and gave a byte-identical DEF. The sign-off checks of layout and timing in
``build/so_layout`` were made on run 33.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Layout
     - Verdict
     - Setup / hold (ns)
     - Failed or open
     - Record
   * - 1
     - first routed copy, before run 25
     - FAIL, 25 passed
     - -0.925 / -0.010
     - rtl, crossings, slack, electrical, record
     - signoff_run1.rst
   * - 2
     - run 33
     - OPEN, 29 passed
     - +0.369 / +0.037
     - record (open)
     - signoff_run2.rst
   * - 3
     - run 33
     - FAIL, 29 passed
     - +0.369 / +0.037
     - record: it passed against the figures this run wrote with --record, and failed only because the pending row for it no longer covered a miss
     - signoff_run2.rst
   * - 4
     - run 33
     - PASS, 30 passed
     - +0.369 / +0.037
     - none
     - signoff_run2.rst
   * - 5
     - run 40, rebuilt by ``make signoff`` in a clean clone of d3889c2
     - PASS, 29 passed (record written, not compared)
     - +0.157 / +0.063
     - none
     - signoff_run5.rst
   * - release 1.0
     - run 40, rebuilt by ``make release`` in a clean clone of d433fa2
     - PASS with the release bars, 30 passed
     - +0.157 / +0.063
     - none
     - release_1_0.rst
   * - 6
     - run 40 and its ECO, run 41, rebuilt by ``make signoff`` in a clean clone of 2c8f11e
     - PASS for both: 29 passed (release 1.0), 30 passed (release 1.1, frozen included)
     - +0.157 / +0.063 for both
     - none
     - signoff_run6.rst
   * - release 1.1
     - runs 40 and 41, rebuilt by ``make release`` in a clean clone of 983d37b
     - PASS with the release bars for both: 30 passed (release 1.0), 31 passed (release 1.1, frozen included)
     - +0.157 / +0.063 for both
     - none
     - release_1_1.rst
   * - 7
     - Hear-Net B, run 50, in a working build with the B scripts of 54c8803
     - FAIL, 29 passed; record could not run, because runs/signoff.csv held no row for hearnet_b
     - +0.109 / +0.069
     - none
     - signoff_run7.rst
   * - 8
     - Hear-Net B, run 50, the same build and files as run 7, with --record
     - PASS, 29 passed (record written, not compared)
     - +0.109 / +0.069
     - none
     - signoff_run7.rst
   * - release 2.1, run 61
     - release 2.1, layout run 61, in the main build
     - FAIL, 29 passed; record could not run, because runs/signoff.csv held no row for hearnet_b21
     - +0.067 / +0.014
     - record
     - release_2_1.rst
   * - release 2.1, run 64
     - release 2.1, layout run 64, in the main build, with --record
     - FAIL, 28 passed (record written, not committed)
     - +0.108 / -0.014
     - slack (hold at the fast corner, two ends)
     - release_2_1.rst
   * - release 2.1, run 65
     - release 2.1, layout run 65, in the main build at commit 924b498, with --record
     - PASS, 29 passed (record written, not compared)
     - +0.108 / +0.023
     - none
     - release_2_1.rst
   * - rehearsal, run 65
     - the metal-only rehearsal on layout run 65, in the main build at commit 9151236, with --record
     - PASS, 30 passed, frozen included (record written, not compared)
     - +0.108 / +0.023
     - none
     - release_2_1.rst
   * - 9
     - release 2.1, layout run 65, rebuilt byte for byte in the main build, with the ring node's narrowed entries (configuration of commit ff301c0)
     - PASS, 30 passed, record compared
     - +0.108 / +0.023
     - none
     - signoff_run9.rst
   * - 10
     - releases 1.0 and 1.1 (runs 40 and 41) and the metal-only rehearsal, rebuilt byte for byte in the main build, at commit a81644f; sign-off command alone
     - PASS for each: 30, 31 and 31 passed, record compared
     - +0.157 / +0.063, +0.157 / +0.063 and +0.108 / +0.023
     - none
     - signoff_run9.rst

Release 2.0's sign-off runs are recorded in runs/release_2_0.rst and runs/release_2_0_close.rst,
not in this table.
