Hear-Net B floorplan candidates at placement
============================================

Runs 42 to 45 take release 1.1's netlist (``make eco-synth``) through Hear-Net B's floorplan,
scan swap, power grid, placement and global route (``make b-grt``), with release 1.0's stage
scripts and settings and 8 layout threads. Each candidate is a named set of columns in
``flow/floorplan_b.py`` on the same die of 2137.44 x 1640.52 um (the plan's Hear-Net B section).
A run from the netlist to global route takes about a minute, and a run repeated with the same
candidate gave the same placed DEF.

Timing is func at the slow corner with 5% derates and 0.2 ns setup uncertainty, on ideal clocks,
as in the table of layout runs. The clock estimates build the trees on the global route and time
them on placement wires without repair (``flow/clock_estimate.tcl``), and give the mean and latest
insertion at the registers. The first uses release 1.0's clock stage as it is, with its SRAM
advance (``make b-clock-estimate B_CTS_CHANNEL_TREES=0 B_CTS_OPTIONS=``); on run 40's global route
it gives 2.700 and 2.816 ns, which is what run 40's clock tree stage read. The second is B's recipe,
``make b-clock-estimate``: a clock subtree inside each channel first, and sg13g2_buf_16 for the
builder's upper levels (see Clock estimate below).

.. list-table::
   :header-rows: 1

   * - Run
     - Candidate
     - Overflow (worst gcell)
     - WNS place / grt (ns)
     - TNS grt (ns)
     - Wire length (m)
     - Design area (um2)
     - Clock, release 1.0's / B's recipe, mean / latest (ns)
   * - 40 (release 1.0)
     - single spine
     - 19 (2)
     - +0.33 / +0.32
     - 0.00
     - 6.69
     - 2,033,396
     - 2.700 / 2.816, 2.531 / 2.693
   * - 42
     - edges
     - 1,115 (10)
     - +0.19 / -0.57
     - -0.57
     - 6.67
     - 2,067,670
     - 3.557 / 3.754, 2.660 / 2.824
   * - 43
     - middle
     - 15,364 (19)
     - -0.06 / -4.69
     - -309.78
     - 8.32
     - 2,052,587
     - 3.360 / 3.611, 3.086 / 3.209
   * - 44
     - west_history
     - 197 (5)
     - +0.26 / -0.12
     - -0.35
     - 6.84
     - 2,065,881
     - 4.561 / 4.817, 2.600 / 2.764
   * - 45
     - west_history_tall
     - 120 (3)
     - +0.31 / +0.15
     - 0.00
     - 6.80
     - 2,061,775
     - 3.040 / 3.370, 2.681 / 2.886

Run 42, edges
-------------

The history column hangs from the north edge at x = 190.08 um with capture west of it, the
coefficient column from the north edge at x = 1155.36 um, and the statistics column stands on the
south edge at x = 400.32 um. All the overflow is on Metal2 and Metal4 in the strip of 180 um
east of the coefficient column:

.. code-block:: text

   Metal2          339241         95665           28.20%             0 /  8 / 754
   Metal4          677688        201342           29.71%             0 /  2 / 328
   x 2000-2100 y 1200-1300: 404 tracks, x 1900-2000: 339, x 2100-2200: 234

The swap engine (3,382 cells) was placed in that strip (x 1963 to 2099 um for 80% of its cells),
between the coefficient port and the shadow logic below the column, so its write-back row and the
port ran north and south through it. The worst path at global route is one net, a sg13g2_nand2_2
driving 0.39 pF from the update logic to ``u_shadow.write_row[147]`` in a coefficient channel.

.. image:: img/b_place_run42.png

Run 43, middle
--------------

The coefficient column stands clear of both edges, in the middle of the die's height, so that the
shadow logic could gather on all its sides. The shadow logic split above and below it, and every
path between the two halves had to go round the column's ends, which overflowed by 4,012 tracks at
x 1800 to 2000 um and by 2,130 at the west edge, at the column's height. The swap engine went to
the southeast, about 470 um south of its port. The candidate was dropped, and the floorplan check now
fails a column that stands on neither core edge.

.. image:: img/b_place_run43.png

Run 44, west_history
--------------------

The history column moves against the west core edge, so that its channel sends every bus east,
and the subband input moves below it, beside capture. The coefficient column moves 95 um west, and
the strip east of it widens to 275 um. The overflow fell to 197 tracks, of which 60 at the east
end of coef2_coef3 and 55 in the strip between the two north columns, at the height of hist0's
apron.
Counted from the placed cells, 383 nets of coef2_coef3 reach cells outside the channel east of
its middle, against 291 for coef0_coef1, because the shadow logic lies below and east of the
column. The worst
path at global route is in the multiplier bank, from ``u_shadow.operand_narrow_q[29]`` to
``u_shadow.u_mult_bank.product[325]``.

.. image:: img/b_place_run44.png

Run 45, west_history_tall
-------------------------

The lower coefficient channel gets two more rows (83.16 um) for the buses that leave its east
end, which makes the coefficient column 7.56 um deeper. Its east end fell from 60 tracks to 43,
and the die from 197 to 120, with a worst gcell of 3. Setup after placement and at global route
is met.

.. code-block:: text

   coef2_coef3        83.16 east       24        43      3
   die                                100       120      3
   Total          2808867        732064           26.06%             3 /  2 / 120

.. image:: img/b_place_run45.png

The pick
--------

Run 45 is the floorplan of Hear-Net B, ``B_CANDIDATE := west_history_tall`` in
``flow/settings_b.mk``. It has the least overflow of the four candidates and is the only one that
meets setup at global route, with 2% more wire than run 42. Its clock estimate with B's recipe
is the latest of runs 42, 44 and 45 by 0.06 to 0.12 ns, less than the estimate moved between runs
44 and 45 with release 1.0's recipe, so it does not decide between them. Every SRAM group stands by its logic:
capture below the history column (80% of its cells within x 119 to 685 um and y 1058 to 1315 um),
the statistics and decision west of and above their column, the multiplier bank below the
coefficient column and the swap engine east of it beside the coefficient port. ``make
b-check-floorplan`` passes on it and refuses a copy in which coef4 faces its own column.

Clock estimate
--------------

With the tree of release 1.0's clock stage every B candidate reads 0.34 to 1.86 ns later than run
40, and that estimate ranks the tree builder more than the floorplan: runs 44 and 45 differ by two
rows in one channel, and by 1.5 ns. Two causes were found on run 44.

The leaf buffer that drives each SRAM clock pin alone is placed outside the channel, since the
channel is an exclusive region, and in B the nearest free rows often lie behind the macro's back.
stat3's leaf stood at (739.7, 793.8) um, above the statistics column, for a clock pin at
y = 396.9 um, and once sized down to sg13g2_buf_4 it gave 0.685 ns of slew at the pin. In run 40
every SRAM leaf stood at the channel's west mouth. The tree builder balances every register to
these late pins, with the 0.35 ns advance on top.

The branches behind the statistics clock gates were built as chains: behind
``u_stats.g_load[2].u_gate`` the deepest register came after 28 buffers, most of them
sg13g2_buf_8 with hops of 5 to 15 um. With a buffer in each channel in front of each SRAM clock pin, placed before
the tree, every register clock pin kept its slew under 85 ps, but the latest register still came
at 4.48 ns, behind that gate.

With those buffers and a skew bound of 0.4 ns in place of 0.2 ns, run 44 read 2.850 / 3.154 ns.

Both come from the columns. A clock net whose driver and loads stand on two sides of a macro must
go round the column, since Metal2 and Metal4 are blocked over it, and a channel can only be entered
at its ends. In run 45's estimate 189 clock nets cross a macro in this way, with at least 112 mm of
detour, and the builder counts 728 mm of clock wire against 465 mm in run 40, for a half-perimeter
of all clock nets of 373 mm against 361 mm. None of run 40's clock nets crosses a macro.

B's recipe (``flow/channel_clock.tcl``) builds, before the tree builder runs, one subtree for each
clock net in each channel and apron, rooted at the channel end that faces the middle of the die,
with each SRAM's clock leaf hanging from the root. It also gives the builder sg13g2_buf_16 for its
upper levels, since on run 44 the trunk's first hops of 400 to 600 um were driven by sg13g2_buf_4.
On run 45 the clock wire fell to 331 mm and the insertion to 2.681 / 2.886 ns, with the SRAMs
0.186 ns ahead of their interface registers:

.. code-block:: text

   channel clocks: 20 subtrees in 8 channels, 14 SRAM leaves
   clock clk_line: 9509 registers, insertion mean 2.681 min 2.485 max 2.886 ns, skew 0.401 ns
   clock clk_line: 14 SRAMs, mean 2.533 ns, 0.186 ns ahead of their 1466 interface registers

With B's recipe runs 42, 44 and 45 come within 0.13 ns of each other at the latest register, and
run 43, whose column in the middle of the die splits the registers, 0.32 to 0.45 ns later. Run 45 is
0.19 ns over the 2.7 ns that the clock stage must reach at its latest register. The geometric reach from the clock
entry grew less: the mean Manhattan distance from clk_line's pin to the registers is 1,829 um in
run 45 against 1,724 um in run 40 (6%), and the farthest 3,638 um against 3,421 um.

Static drop
-----------

``make b-ir-estimate`` spreads sign-off run 5's power of release 1.0 over the placed cells by area
(139.6 mW) and evenly over the SRAMs (60.5 mW), with sign-off's layer resistances and the supply
pins at the strap ends on the north and south edges. Run 40's placement reads 1.01% on VDD and
1.03% on VSS by this estimate, against 1.07% and 1.24% at sign-off with the workload's activity.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - 40
     - 1.01%
     - 1.03%
   * - 42
     - 0.94%
     - 1.04%
   * - 43
     - 0.94%
     - 1.01%
   * - 44
     - 0.94%
     - 0.97%
   * - 45
     - 0.94%
     - 0.97%

The columns stand on the fed edges, so the SRAMs, 30% of the power, draw it close to the pins.

Release 1.0 unchanged
---------------------

``flow/channel_report.py`` now takes a channel's ends from the channel itself where the plan gives
them, and from the spine otherwise. With that change ``make gds`` in this clone rebuilt run 40's
global route byte for byte (the clock tree and route stages then had nothing to do), and the DEF
and GDS keep their checksums (7_route.def b96170b4, hearnet.gds d85cf8d0).

Not checked
-----------

No B candidate went past global route. The clock estimates are the tree builder's first trees,
without the ring tree's match, repair or routing, and the channel subtrees are not yet in the
clock stage. Hold and the routed overflow were not looked at, and the drop estimate has no activity of its own. Release 1.0's records saw the overflow move by about a
hundred tracks between runs with changes that should not touch it, so the 77 tracks between runs
44 and 45 are a weak signal on their own.
