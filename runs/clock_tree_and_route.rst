Clock trees, hold and the routed design
=======================================

Runs 21 to 33 take the layout from the placement through the clock trees, hold repair, detailed
routing and the GDS. The figures below are from the flow's own timing on the nominal extraction
unless they name sign-off, which extracts the slow corner with the upper and the fast corner with
the lower RC. Sign-off's layout and timing checks (slack, electrical, clocks, placement, macros,
grid, routing, antenna) all pass on run 33.

Trees
-----

The first tree (run 21) came out as planned in its shape, but the global route of the routing
stage then failed with 1,711 tracks of overflow at the channel ends. The router named 725 nets
that had to cross the edge of the area from (583.2, 1281.6) to (1353.6, 1368.0) um and stopped
with congestion (its log lines are kept under tools/, in the log excerpts).

The tree builder had given the upper clock nets double width and spacing, and the delay cells in
front of the SRAM inputs, which belong in the channels, had been legalised outside them, so their
nets crossed the channel ends twice. Clock nets now keep the default rule, and the delay cells
join their channel's group, as do (since run 27) the clock buffers whose sinks all stand in one
channel. Run 25 had left those buffers outside, and sign-off found two register clock pins in
stat1_coef1 with 167 ps of slew at the typical corner, 380 um of wire from their buffer.

The SRAM clock pins get a latency of -0.35 ns before the tree is built, which the builder turns
into an advance and removes, and the builder is held to 0.2 ns of skew. The ring tree is built
short and then gets delay cells at its root (run 33):

.. code-block:: text

   clock clk_line: 9508 registers, insertion mean 2.704 min 2.343 max 2.817 ns, skew 0.473 ns
   clock clk_line: 14 SRAMs, mean 2.353 ns, 0.364 ns ahead of their 1261 interface registers
   clock insertion: clk_line 2.704 ns, clk_ring 1.115 ns
   clock insertion: clk_line 2.704 ns, clk_ring 2.145 ns
   clock insertion: clk_line 2.704 ns, clk_ring 2.733 ns

On the routed design of run 33, sign-off reads a clock latency of 2.80 ns, a skew of 0.37 ns and
0.16 ns between the port registers and the mean arrival, with 55 ps of clock slew. The mean arrival
of clk_ring is 0.11 ns earlier than clk_line's at the slow corner.

Clock gate enables
------------------

After the tree of run 21 two clock gates missed their gating check, u_swap.u_port_gate by
1.48 ns and u_shadow.u_gate_operand by 0.37 ns. A gate sits early in its branch, so its enable
has the branch's delay less time than a register's D input. The port gate's enable came from
coef_ready on the east edge through two gates that the placer had put west of the spine and back
to the gate east of it. Setup repair could not mend them, and took its whole round back. The flow
now copies the last gates of a failing enable beside its gate before repair (run 22), which met
both. The RTL has since given the port registers a plain enable in place of the port gate, and
from run 27 on no gate needed a copy.

Hold
----

Each net into SRAM data, mask or address pins that misses 0.15 ns of hold after the tree gets one
sg13g2_dlygate4sd3_1 in front of its macro pins in each channel. Repair then pads the rest with
0.08 ns in hand, in func and shift at both corners, and once more on the detailed routes with
0.1 ns. Setup repair pads hold too where it can. Every cell added for hold is renamed after its
cause and listed in ``build/flow/hold_cells.tsv``; up to run 32 the cells of setup repair kept
their plain names and were missing from the list (205 of them in run 32). Repair leaves some cells
beside their driver, and a cell that belongs to no group is legalised out of its channel, so every
hold cell is moved beside its loads and joins the channel of its pins, after the tree and again on
the global routes. Run 33:

.. code-block:: text

   hold: 700 delay cells in front of SRAM inputs on 700 nets
   hold: 1744 cells, 355 added here, standard-cell area 1368241 um2
   hold: macro   16072.0 um2  1.175 %
   hold: cross      58.1 um2  0.004 %
   hold: scan     4022.5 um2  0.294 %
   hold: other    3603.4 um2  0.263 %

That is 1.74% of the cell area, under the 2% budget. The list gives for each cell the scenes in
which its endpoint missed the margin before the repair that added it. About 390 cells show
``margin`` there: their endpoint met the margin when the list of misses was taken, and repair
padded it on the way.

Run 31 raised the margins to 0.15 ns, and 0.2 ns at the SRAMs, to leave the routed repair nothing
to do. The scan paths then took 21,900 um2 of hold cells (3.5% of the cell area in all) and the
global route stopped with 1,757 tracks of overflow, so those margins were dropped.

Routing
-------

On placement wires the tree stage of run 22 ended at +0.19 ns, and its routed design still missed
by 0.51 ns on the long buses out of the channels and the address fan-out to several channels. A
margin of 0.3 ns in the tree stage's repair (run 23) did not help. The routing stage now repairs
load, slew and setup once more on the global routes (runs 24 and 29), then setup and hold on the
detailed routes with rerouting and extraction after each round (run 25). Antennas are repaired
after global routing with a 30% margin, and fill cells without decap go in after the detailed
route. The DEF is written before extraction, and the GDS is merged by KLayout from the DEF, the
kit's cell layouts and the two SRAM layouts.

Sign-off's extraction corners cost run 25 0.30 ns of setup and 0.07 ns of hold against the flow's
nominal timing, so the routed repair now aims 0.35 ns past setup and 0.1 ns past hold, and slew
and load repair keeps 25% in hand (runs 26 and 28). The electrical check then failed on a few pins
at a time, all behind weak cells far from their load: buf_1 hold cells that repair had put at a
channel mouth 200 to 390 um from the SRAM pin (runs 27 and 29), and a repair buffer trapped in a
channel with its loads 900 um away (runs 29 and 32). Cells added on the routed design cannot be
moved, so that repair may no longer use buf_1, buf_2 or the delay cells (run 32).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold routed (ns)
     - Sign-off setup / hold (ns)
     - Sign-off electrical, pins over
     - Sign-off clocks
   * - 21
     - first trees and detailed route
     - -0.67 / +0.01
     - -0.925 / -0.010
     - 181 slew, 14 load
     - pass
   * - 22
     - gate enables copied, SRAM hold margin 0.15
     - -0.51 / +0.01
     - not run
     - not run
     - not run
   * - 23
     - tree repair margins 0.3 and 0.08
     - -0.59 / +0.03
     - not run
     - not run
     - not run
   * - 24
     - setup repair on global routes, slew repair behind hold cells
     - -0.12 / +0.01
     - not run
     - not run
     - not run
   * - 25
     - repair on detailed routes, RTL without the port gate
     - +0.12 / +0.04
     - -0.180 / -0.026
     - 7 slew, 6 load
     - 2 pins at 167 ps
   * - 26
     - routed margins 0.35 and 0.1, 15% on slew and load
     - +0.37 / +0.10
     - not run
     - not run
     - not run
   * - 27
     - clock buffers join their channel
     - +0.45 / +0.10
     - +0.218 / +0.058
     - 5 slew, 1 load
     - pass
   * - 28
     - hold cells beside their loads, 25% on slew and load
     - +0.41 / +0.10
     - +0.275 / +0.038
     - 2 load
     - pass
   * - 29
     - load and slew repair on global routes
     - +0.42 / +0.10
     - +0.190 / +0.056
     - 9 slew, 1 load
     - pass
   * - 32
     - routed repair without the weakest cells
     - +0.42 / +0.10
     - +0.188 / +0.059
     - 1 slew, 1 load
     - pass
   * - 33
     - every hold cell named, and moved on global routes too
     - +0.53 / +0.10
     - +0.369 / +0.037
     - pass
     - pass

Run 30 let the repair's hold cells join their channel after the tree and came out as run 29, since
the cells at fault were those of the routed repair. Every routed run ended with no violation in
the detailed router, and sign-off's placement, grid, macros, antenna and routing checks passed on
every run that it checked.

.. image:: img/route_run33.png

Not checked
-----------

The kit's DRC and LVS decks, IR drop, power and the equivalence of the routed netlist have not been
run on these layouts. Runs 22 to 24 ran the earlier RTL with the port clock gate. The electrical
check of run 33 passes narrowly: at the slow corner the worst slew is 0.594 ns against 0.595 ns
(u_capture.u_hist2.u_mem/A_BM[41]) and the worst load 299.4 fF against 300 fF, so a changed netlist
can bring single pins back over. Sign-off's routing and clock checks of run 32 may have read files
of run 33, which was written while they ran.
