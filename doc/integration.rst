Integration notes
=================

Hear-Net is delivered as one hardened block, ``hearnet``, of 2070.72 x 1693.44 um in IHP SG13G2.
It holds 14 SRAMs and 82,707 placed cells, and runs on clk_line (6.51 ns), clk_ring (40 ns) and, in scan shift, clk_scan (40 ns).
This note says what the chip level gets, what it must provide and what it can rely on.
Every figure here comes from layout run 40 as sign-off run 5 rebuilt it from a clean clone and passed it, and from the views that ``make views`` built from that database in the same run.

Views
-----

``make views`` writes the views into build/views/ from the routed database of the layout flow, together with summary.txt, which holds the figures used below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - hearnet.gds
     - the layout stream of the flow, copied unchanged
     - none
   * - hearnet.lef
     - abstract with the outline, every signal pin on its layer and position, the supply pins, and obstructions
     - none
   * - hearnet.v
     - flat netlist of the routed block, 82,721 instances with the 14 SRAMs, without fill cells and supply connections
     - none
   * - hearnet_slow.spef, hearnet_typ.spef, hearnet_fast.spef
     - parasitics of every routed net (see Parasitics); release 1.0 has no typical file
     - maximum, nominal and minimum capacitance
   * - hearnet_func.sdc, hearnet_shift.sdc
     - constraints of each mode, which need no other file
     - any
   * - hearnet_MODE_CORNER.lib, for func and shift at slow, typ and fast
     - timing model of the block in one mode at one corner; release 1.0 has no typical model
     - slow, typical or fast

The slow corner is the cell libraries at 1.08 V and 125 C with the slow SPEF, the typical corner those at 1.20 V and 25 C with the typical SPEF, and the fast corner those at 1.32 V and -40 C (the SRAMs' at -55 C) with the fast SPEF.

The stream is written without dates, so a rebuild repeats it byte for byte: sign-off run 5 rebuilt layout run 40's stream exactly (SHA-256 d85cf8d0...).

The netlist leaves the fill cells out because they have no logic and only supply pins, so the chip's simulation and timing need no model of them.
The block has no tap cells.
The tie cells, the four antenna diodes and the hold-fix delay cells stay in, because they load or drive signal nets.
The layout's own LVS is part of sign-off, so the chip checks the block through its GDS.

Abstract
--------

The abstract closes Metal1 to Metal5 over the whole block, so the chip must not route signals across it on those layers.
The signal pins lie inside that obstruction at the die edge, as usual for an abstract, and are reached from outside the block.
On TopMetal1 only the 51 supply straps (3 um wide, 80 um apart) are obstructions, so the chip may use the gaps between them where its own grid allows.
TopMetal2 is free.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - sb_valid, sb_block_start, sb_index, sb_data
     - west, around y = 1219 um
     - Metal3
   * - coef_valid, coef_ready, coef_cmd, coef_addr, coef_data
     - east, around y = 898 um
     - Metal3
   * - clk_line, clk_scan, clk_ring
     - south, from x = 27.7 um, 19.2 um apart
     - Metal4
   * - resets, test_mode, scan_en, scan_in, scan_out, ring ports
     - south, from x = 85.3 um
     - Metal4
   * - VDD (52 pins), VSS (50 pins)
     - north and south, at each strap end
     - TopMetal1

The block is placed with its west edge facing the filter bank and its east edge facing the canceller across its routing channel.
The three clock pins sit at the west end of the south edge, next to the node clock block.

Supply
------

Supply enters only on the TopMetal1 pins, each 3 x 3 um at the end of a strap, along the north and south edges.
The chip grid must join every pin there, from TopMetal1 at the edge or from TopMetal2 over the pin.
With the block fed on those pins alone, sign-off run 5 found a static drop of 1.24% (14.9 mV) on VSS, the worst rail, and 1.07% (12.9 mV) on VDD.

Parasitics
----------

The views of release 1.1 and of Hear-Net B carry sign-off's own extraction of the same routed database, so the chip times the block with the parasitics it was signed with.
Each sign-off run extracts the block once with the kit's nominal rules and its via resistances (20 ohm for each Via1 to Via4 cut, 22 ohm for a contact), and writes the slow corner with every capacitance 1.12 times nominal, the fast corner with 0.88 times and the typical corner at nominal, resistance nominal in all three.
``make eco-views`` and ``make b-views`` take those three files from the sign-off run of the configuration, once they have found that the run judged the DEF of the views' database (flow/signoff_extraction.py), and write them as hearnet_slow.spef, hearnet_typ.spef and hearnet_fast.spef with the capacitance unit brought to 1 pF (flow/signoff_spef.py).
A comment under each header names the corner, the layout run and the sign-off run.
Coupling capacitances are kept as couplings.

Release 1.0's views were built before this, from one extraction of our own with the same rules, scaled by 1.12 and 0.88.
The layout database holds 2 ohm for each Via1 to Via4 cut where sign-off takes 20 ohm, so that extraction gives about a quarter of sign-off's resistance (3.8 against 15.6 Mohm summed over release 1.1's nets, and 15.6 Mohm again once the database takes sign-off's via resistances), and puts clk_line's mean arrival about 0.07 ns earlier than sign-off does.
Release 1.1's views supersede release 1.0's, which stay as built and have no typical corner.

The project's clock report takes the same files, so the views' summary holds its clock arrivals and the worst port slack in each direction to the clock report's, within 10 ps.
The port slack of the views is timed on their own netlist, SPEF and SDC, and that of the clock report on the routed database with the project's SDC.
The figures of each release are in its section below.

Timing models and modes
-----------------------

Each mode has its own Liberty files, because the modes are different circuits at the ports.
In func, test_mode is low and clk_line and clk_ring reach the registers. In shift, test_mode and scan_en are high and clk_scan drives both trees.
A single model would carry clk_scan arcs into functional timing, and the model writer has no mode conditions to keep them apart.
The chip therefore times each of its modes with the pair of files of the matching block mode.

Each file was written in a session of its own with only its corner's libraries loaded. With both corners loaded, the model writer is known to give the fast model the slow clock-to-output delays, which would hide hold misses at the chip level.
The models were written from the mode's SDC without its set_driving_cell lines, so no driver of ours is counted in an arc, and the chip's own driver is.
The model writer leaves out exceptions given with -to or -through. Of ours, only the bound on scan_out in func and its hold exception touch a port.

Every port has an arc or a check in the models, except those that a mode holds constant or does not clock: scan_en and test_mode in both modes, clk_scan in func, and clk_line and clk_ring in shift.

Clocks
------

The insertion delay is the mean arrival of the rising edge at the block's registers, which is the point that every port budget counts from.
The chip's tree balances to it, so it drives the block's clock pin earlier than the registers that the block talks to by this figure.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Views (ns)
     - Sign-off run 5 (ns)
     - Model's clock tree path, min to max (ns)
   * - clk_line
     - slow
     - 2.57
     - 2.64
     - 2.33 to 2.82
   * - clk_line
     - fast
     - 1.06
     - 1.13
     - 0.96 to 1.19
   * - clk_ring
     - slow
     - 2.55
     - 2.55
     - 2.56 to 2.58
   * - clk_ring
     - fast
     - 1.06
     - 1.07
     - 1.07 to 1.08
   * - clk_scan (shift)
     - slow
     - 2.72
     - 2.78
     - 2.46 to 2.99
   * - clk_scan (shift)
     - fast
     - 1.10
     - 1.17
     - 1.00 to 1.23

clk_line must come from the same root as the filter bank and canceller clocks.
clk_ring is asynchronous to clk_line, and all crossings are inside the block.

rst_line_n and rst_ring_n may be asserted at any time and independently.
Each is synchronised inside the block, so the chip need not release them synchronously.
After rst_line_n is released the block clears its memories for 256 cycles and then waits for a block start on the subband input.

Interface timing
----------------

The budgets count from the mean clock arrival at the block's registers.
The SDC files tie each budget to one register clock pin, the one whose arrival lies nearest that mean at both corners (the same to the picosecond in layout run 40), so that a timer that knows nothing of the mean reads the same budgets.

The table sets the budgets beside what the models allow, read at 0.1 ns input slew and 0.02 pF load and counted from the mean arrival.
For an input, latest is the last arrival that still meets setup, and hold is the earliest change that still meets hold.
For an output, latest is when the last bit is valid and hold is when the first bit can change.
The model figures carry no clock uncertainty, which the chip adds at its level.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Slow, latest / hold (ns)
     - Fast, latest / hold (ns)
   * - sb_* inputs
     - arrive by 2.6, change from 0
     - 5.25 / -0.54
     - 5.99 / -0.22
   * - coef_ready input
     - arrive by 3.4, change from 0
     - 4.26 / -1.00
     - 5.55 / -0.39
   * - coef_* outputs
     - valid by 6.51 - 3.4 = 3.11, change from 0
     - 1.92 / 0.47
     - 0.70 / 0.21
   * - ring_in_* inputs
     - arrive by 18, change from 0
     - 38.78 / -0.56
     - 39.50 / -0.23
   * - ring_out_* outputs
     - valid by 40 - 18 = 22, change from 0
     - 1.12 / 1.06
     - 0.48 / 0.46
   * - every input in shift
     - arrive by 10, change from 0
     - 35.36 / -0.52
     - 38.28 / -0.19
   * - every output in shift
     - valid by 40 - 10 = 30, change from 0
     - 2.38 / 0.48
     - 0.90 / 0.21

Outside the block, the filter bank's registers and wires may take up to 2.6 ns, the canceller's capture with its channel 3.4 ns, and the ring's neighbours and wires 18 ns each way.
In func the resets and scan_in have a 6 ns bound in place of a budget, and scan_out as well.

Hold fixes
----------

Hold-only buffers take 1.815% of the standard-cell area in layout run 40 (1,809 cells, 24,663 um2, sign-off run 5), against a limit of 2%.
Most of them (1.29%) pad the paths into the SRAMs. The table by cause, mode and corner is in the Status section of the Hear-Net README.

Coefficient port
----------------

Each coef_data part carries the stored 18-bit coefficient sign-extended, with 16 fractional bits.
The canceller takes bits 17:2 of each part as its 16-bit coefficient with 14 fractional bits.
The block saturates every stored value, so no wrap can occur.
A row of TAPS beats, once started, is always completed, so the canceller may apply a subband's new coefficients when it sees row_last.
The canceller restarts its statistics a fixed time after each block, and the first beat of a swap leaves at most 18 cycles after the block's last sample when coef_ready is high and no earlier swap is still going out.

Register ring
-------------

The node forwards every packet with a fixed latency of 16 clk_ring cycles, so the ring master must allow 16 cycles for this node in its round-trip time.
A request is executed only by the node whose incoming hop count is 0, and the response then passes every later node unchanged.

Test
----

In scan shift, test_mode and scan_en are high, clk_scan drives both trees, and the reset synchronisers are bypassed.
The block has eight scan chains, scan_in[7:0] to scan_out[7:0], balanced within 10%.

In functional use the chip must tie off these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Tie
   * - test_mode
     - low
   * - scan_en
     - low
   * - scan_in[7:0]
     - low
   * - clk_scan
     - low, as it is used only with test_mode high
   * - scan_out[7:0]
     - may stay unconnected

Release 1.1
-----------

Release 1.1 is release 1.0's routed database with a functional ECO (layout run 41), and ``make eco-views`` builds its views into build/eco/views/ the same way.
Sign-off run 6 built both releases from a clean clone, and every figure in this section comes from its views' summaries.
The views check passed on release 1.1's views (12 of 12).

Nothing changes at the ports or the pins.
The sign-off command's frozen check found the ports, the pin shapes, their order along each edge and the outline unchanged, and the LEF abstract is byte for byte release 1.0's.
The clock trees kept their cells and places and gained one sink, the SWAP_HOLD flop.
The chip sees the change only through the registers: ID reads 0x484E0002, and CTRL bit 1 is SWAP_HOLD (interface, Swap hold).

The insertion delays and port timing moved by at most 0.06 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - clk_line insertion, mean over its registers, func slow (ns)
     - 2.574
     - 2.575
   * - clk_ring insertion, mean over its registers, func slow and fast (ns)
     - 2.546 and 1.056
     - 2.546 and 1.056
   * - clk_scan insertion, mean over its registers, shift slow and fast (ns)
     - 2.724 and 1.101
     - 2.724 and 1.101
   * - sb_* inputs, latest arrival, func slow (ns, budget 2.60)
     - 5.25
     - 5.24
   * - coef_ready, latest arrival, func slow (ns, budget 3.40)
     - 4.26
     - 4.20
   * - coef_* outputs, latest, func slow (ns, budget 3.11)
     - 1.92
     - 1.92
   * - coef_* outputs, earliest change, func slow (ns)
     - 0.47
     - 0.49
   * - IR drop (mV)
     - 14.852
     - 14.858
   * - hold-fix cells, share of standard-cell area
     - 1.815%
     - 1.827%

The ring ports' SDC takes a register at the mean insertion as its reference pin, which is now u_ring_node.out_word[19] instead of out_word[11], at the same 2.546 ns, and shift mode's is u_shadow.window_5[137] instead of window_5[77].
The Liberty models, the netlist and the SPEF change with the ECO's cells, so the chip must take all of release 1.1's views together.
Release 1.1's views now carry the parasitics of its own sign-off run at three corners, and their figures are given beside B's in the next section.

Hear-Net B
----------

Hear-Net B (release 2.0) has release 1.1's function and registers in a die of 2137.44 x 1640.52 um (1.303:1) in place of 2070.72 x 1693.44 um, with its own pins, clock trees and views.
``make b-checks`` builds its views from layout run 57 into build/b/views/ the same way, and the figures in this section, of release 1.1 and of B, come from their views' summaries in release 2.0's second release run (commit 0d632ea), each with the parasitics of its own sign-off run in that run.
The views check passed on both (15 of 15, with the typical corner), with 212 ports as in release 1.1, and each summary found its 22 clock arrivals and port slacks within 10 ps of the clock report's.
B's hold-fix cells (1.783%) are now within the specification's 2%, and B gave SIGNOFF PASS under the release bars in release 2.0's release run, so these views are release 2.0's.

The pins move with the floorplan, so a chip that takes B needs its LEF, not release 1.1's:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Place
   * - sb_* (subband input)
     - west
     - centred at y = 1180 um
   * - coef_* (coefficient port)
     - east
     - centred at y = 1417.50 um
   * - clk_line, clk_scan, clk_ring
     - south
     - from x = 27.68 um, 19.2 um apart
   * - resets, test_mode, scan_en, scan_in, scan_out, ring ports
     - south
     - from x = 85.28 um
   * - VDD, VSS
     - north and south
     - 54 and 52 TopMetal1 shapes, half on each edge

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Hear-Net B
   * - clk_line insertion, mean over its registers, func slow, typical and fast (ns)
     - 2.642, 1.679 and 1.131
     - 2.622, 1.700 and 1.175
   * - clk_ring insertion, mean over its registers, func slow, typical and fast (ns)
     - 2.549, 1.604 and 1.068
     - 2.692, 1.698 and 1.156
   * - clk_scan insertion, mean over its registers, shift slow, typical and fast (ns)
     - 2.781, 1.756 and 1.171
     - 2.737, 1.764 and 1.208
   * - sb_* inputs, latest arrival, func slow (ns, budget 2.60)
     - 5.25
     - 5.14
   * - coef_ready, latest arrival, func slow (ns, budget 3.40)
     - 4.15
     - 4.17
   * - coef_* outputs, latest, func slow (ns, budget 3.11)
     - 1.97
     - 0.96
   * - worst port slack, func slow, setup and hold, inputs (ns)
     - 0.380 and 0.350
     - 0.453 and 0.361
   * - worst port slack, func slow, setup and hold, outputs (ns)
     - 0.691 and 0.346
     - 1.771 and 0.316
   * - worst port slack, shift fast, hold, inputs and outputs (ns)
     - 0.104 and 0.102
     - 0.053 and 0.103
   * - IR drop (mV)
     - 14.858
     - 13.535
   * - hold-fix cells, share of standard-cell area
     - 1.827%
     - 1.783%

Release 2.1
-----------

Release 2.1 is Hear-Net B with spare cells in its base, for fixes after the masks are made.
Its function, registers, outline, pins and pin order are release 2.0's, and a chip that takes release 2.0 takes release 2.1 with nothing changed at its boundary.
Its LEF abstract differs from release 2.0's only in the pins' antenna figures, which follow the routing (every other line is the same), and its timing views change with the clock tree.

How a late fix is made
~~~~~~~~~~~~~~~~~~~~~~

The block carries about 1,357 spare cells in 169 clusters over the standard-cell area, tied low and with open outputs, and two spare flops beside the ring node (doc/plan.rst, Spare cells).
A fix found after the masks are made is written as gates against the nets of the routed database, mapped onto the nearest spares, and routed in the metal and via layers alone, with every cell where it was (eco/rehearsal/README.rst).
The chip then needs new masks for Metal1 to TopMetal2 and their vias, and new views of the block.
Such a change was rehearsed on release 2.1 and signed off with the base layers frozen (runs/release_2_1.rst); it belongs to no release.
Its one long net, about 2.5 mm through five spare buffers, kept 0.39 ns of setup at sign-off's extraction against 0.83 ns at the layout tool's own, so such a fix is timed at sign-off's extraction before it is taken.

Views
~~~~~

Release 2.1 is layout run 65: run 64 with a hold touch-up at sign-off's own extraction (runs/release_2_1.rst).
``make b21-signoff`` on run 65 in the main build gave SIGNOFF PASS on signoff/hearnet_b21.toml, and ``make b21-views`` built its views into build/b21/views with that sign-off run's parasitics at the slow, typical and fast corners.
The views check passed (15 of 15), and the views' summary found its 22 clock arrivals and port slacks within 10 ps of the clock report's (all within 1 ps).
The figures below come from that summary and that sign-off run, beside release 2.0's from its second release run (the Hear-Net B section above); release 2.1's have not come from a release run, since ``make release`` has not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 57)
     - Release 2.1 (run 65)
   * - clk_line insertion, mean over its registers, func slow, typical and fast (ns)
     - 2.622, 1.700 and 1.175
     - 2.473, 1.597 and 1.101
   * - clk_ring insertion, mean over its registers, func slow, typical and fast (ns)
     - 2.692, 1.698 and 1.156
     - 2.350, 1.477 and 1.000
   * - clk_scan insertion, mean over its registers, shift slow, typical and fast (ns)
     - 2.737, 1.764 and 1.208
     - 2.596, 1.665 and 1.135
   * - sb_* inputs, latest arrival, func slow (ns, budget 2.60)
     - 5.14
     - 5.46
   * - coef_ready, latest arrival, func slow (ns, budget 3.40)
     - 4.17
     - 4.02
   * - coef_* outputs, latest, func slow (ns, budget 3.11)
     - 0.96
     - 0.98
   * - worst port slack, func slow, setup and hold, inputs (ns)
     - 0.453 and 0.361
     - 0.305 and 0.257
   * - worst port slack, func slow, setup and hold, outputs (ns)
     - 1.771 and 0.316
     - 1.795 and 0.358
   * - worst port slack, shift fast, hold, inputs and outputs (ns)
     - 0.053 and 0.103
     - 0.097 and 0.134
   * - IR drop (mV)
     - 13.535
     - 13.228
   * - hold-fix cells, share of standard-cell area
     - 1.783%
     - 1.791%

The mean insertion is lower in release 2.1 because its clock stage puts clock buffers in front of the leaves of early SRAMs and brings the ring tree to the line tree with smaller delay cells; the latest register comes at 2.844 ns against release 2.0's 2.932 ns (clock reports at sign-off's extraction).
A chip that timed release 2.0 must take release 2.1's Liberty and SPEF: the port figures above move by up to 0.32 ns (the sb_* inputs' latest arrival).

Metal density of release 2.1 (``make density`` on run 65's GDS, d4532302, in the main build) is above no maximum on any layer, and, as for release 2.0, below the minimum on Metal2 to TopMetal2 (global 15.04, 19.78, 19.31, 12.98, 7.44 and 0 %), which the chip's fill must supply; Metal1 stands at 39.72 % globally and 37.6 to 42.1 % in its windows.

Metal density
-------------

The block carries no metal fill, because the chip fills. ``make density`` measures each metal
layer of the GDS of release 1.1 (SHA-256 60219eb41e81d346...) and of release 2.0
(d26b10929a06149b...) against the density rules of the SG13G2 layout rules, with
tests/metal_density.py. The figures below come from those two files as release 2.0's second
release run built them (runs/release_2_0_close.rst), and every window is listed in
build/density/ beside each report.

How it is measured
~~~~~~~~~~~~~~~~~~

- The top cell ``hearnet`` is read flat, standard cells and the 14 SRAM macros (2 x
  RM_IHPSG13_1P_256x64, 12 x RM_IHPSG13_1P_64x64, 794,702 um\ :sup:`2`, 22.7 % of the block)
  included. Metal is drawing and filler less slit (datatypes 0, 22 and 24), as in the kit's density deck.
- The outline is the prBoundary.boundary shape (189/4, the DEF DIEAREA) of the top cell, which
  is also the layout's box: 2070.72 x 1693.44 um for release 1.1 and 2137.44 x 1640.52 um for
  release 2.0, 3.507 mm\ :sup:`2` each. The GDS carries no prBoundary 189/0, so the kit's deck
  uses the layout's extent, the same box.
- Limits are global Metal1..Metal5 35..60 % (M1.j/M1.k, Mn.j/Mn.k, sections 5.16 and 5.17); Metal1..Metal5
  25..75 % over any 800 x 800 um area (MnFil.h/MnFil.k, section 5.18); TopMetal1 and TopMetal2 global
  25..70 % (TM1.c/TM1.d, TM2.c/TM2.d, sections 5.22 and 5.25). The rules give no window rule
  for TopMetal1 or TopMetal2, so their windows are shown for information only.
- Windows are 800 x 800 um windows inside the block on a 20 um step from the lower left, plus those
  flush with the top and right edges (about 2,990 per layer), and the kit deck's own grid (400 um
  step from the lower left with its extra top, right and corner windows: 20 windows for each release).
- As a check of the script, the kit's own density deck, run by hand on both GDS
  files, gives the same global figures and flags the same windows of its grid, with the same
  density to the 0.001 % and the same shortfall to the um\ :sup:`2`. It takes 10 to 13 minutes a
  file; the script takes 30 to 40 s.

Results
~~~~~~~

Nothing is above a maximum in either release, globally or in any window, so the block puts nothing
on the chip that fill cannot mend. Almost everything is below a minimum, and that is the chip's
fill to supply. "Fill, block" is the metal that brings the block on its own to the global
minimum; "fill, window" is what the sparsest 800 x 800 um window lacks of the 25 %.

.. list-table:: Metal density of the block (%, and um\ :sup:`2` of metal that fill must add)
   :header-rows: 1

   * - Layer
     - Limits global / window
     - 1.1 global
     - 1.1 windows min..max
     - 1.1 fill, block / window
     - 2.0 global
     - 2.0 windows min..max
     - 2.0 fill, block / window
   * - Metal1
     - 35..60 / 25..75
     - 29.13
     - 27.4..33.6
     - 205,935 / none
     - 39.67
     - 37.6..42.2
     - none / none
   * - Metal2
     - 35..60 / 25..75
     - 14.27
     - 10.3..25.7
     - 726,998 / 93,781
     - 14.93
     - 9.0..24.0
     - 703,708 / 102,254
   * - Metal3
     - 35..60 / 25..75
     - 19.56
     - 13.5..35.9
     - 541,360 / 73,285
     - 19.68
     - 10.5..31.8
     - 537,065 / 92,811
   * - Metal4
     - 35..60 / 25..75
     - 18.42
     - 12.8..33.1
     - 581,535 / 77,995
     - 19.31
     - 11.4..30.2
     - 550,251 / 86,854
   * - Metal5
     - 35..60 / 25..75
     - 12.83
     - 8.4..27.3
     - 777,295 / 106,354
     - 12.96
     - 7.2..20.2
     - 772,906 / 113,985
   * - TopMetal1
     - 25..70 / none
     - 7.39
     - 7.1..7.5
     - 617,564 / -
     - 7.44
     - 7.5..7.5
     - 615,786 / -
   * - TopMetal2
     - 25..70 / none
     - 0.00
     - 0.0
     - 876,660 / -
     - 0.00
     - 0.0
     - 876,628 / -

Windows below the 25 % window minimum, of about 2,990 per layer: Metal2 2,981 (1.1) and all of
them (2.0); Metal3 1,175 and 2,396; Metal4 1,420 and 2,814; Metal5 2,692 and all of them; Metal1
none in either. The sparsest window of every layer from Metal2 to Metal5 is the one in the lower
right corner: (1270.72,0)-(2070.72,800) in 1.1 and (1337.44,0)-(2137.44,800) in 2.0.

Where fill must go
~~~~~~~~~~~~~~~~~~

- Over the SRAMs Metal1 to Metal4 are already at 36 to 46 % (the macros' own metal), and Metal5
  is at 20 % (1.1) and 16 % (2.0). The standard-cell area around them is where the block is
  sparse: there Metal2 is at 8 to 9 %, Metal3 at 14 %, Metal4 at 10 to 11 % and Metal5 at 11 to
  12 %. Fill for Metal2 to Metal4 goes almost wholly outside the SRAMs, and Metal5 fill is needed
  over them as well.
- Release 1.1 (SRAMs in one column, x 580 to 1365 um): the column is at 22 to 33 % on Metal2
  to Metal5 over its full height. The standard-cell areas left of it (x 100 to 500 um) and right
  of it (x 1400 to 1970 um) are at 7 to 15 %, and the outer 100 um columns at 1 to 5 %: that is
  where most of the fill goes.
- Release 2.0 (SRAMs in the lower left, x 400 to 1185 um up to y 752 um, and in two groups along
  the top, y above 1126 um): the lower right is nearly empty, 1 to 2 % on Metal2 to Metal5 for
  x above 1200 um and y below 200 um (3 to 5 % up to y 300 um); the left middle (x below 800 um,
  y 800 to 1300 um) is at 7 to 10 %, and the outer 100 um columns at 3 to 9 %.
- TopMetal1 is vertical power straps, 7.4 % evenly (100 um columns alternate 6 and 9 %), and its
  fill goes between the straps. The block has no TopMetal2 at all, so the chip must bring
  all of the 25 % there, over the block or elsewhere on the chip.
- The global rules are the chip's: the block's global figures say how much the rest of the chip
  or the fill over the block must make up. The window rules bind on any 800 x 800 um area of the
  chip, and this block is large enough that windows wholly inside it exist, so fill over the
  block itself is needed on Metal2 to Metal5.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

- Activ and GatPoly density (AFil.g to AFil.g3, GFil.g). The kit deck's runs made as the check above put
  Activ at 34.82 % globally in release 1.1, just below AFil.g's 35 %, and at 39.64 % in release
  2.0, and GatPoly at 21.45 % and 23.20 % (GFil.g, minimum 15 %). Activ fill is the chip's too, but
  it is not part of ``make density``.
- The slit rule Slt.i (the block has no slit shapes) and the nofill layers (datatype 23), which
  can keep fill out of areas. Whether the SRAMs allow fill over them is for the macros' documentation,
  and was not measured here.
- Windows of the chip that straddle the block's edge, which depend on what surrounds the block.
- TopMetal window density, for which the rules have no rule.
