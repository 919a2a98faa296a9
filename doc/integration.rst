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
   * - hearnet_slow.spef, hearnet_fast.spef
     - parasitics of every routed net (see Parasitics)
     - maximum and minimum capacitance
   * - hearnet_func.sdc, hearnet_shift.sdc
     - constraints of each mode, which need no other file
     - any
   * - hearnet_func_slow.lib, hearnet_func_fast.lib, hearnet_shift_slow.lib, hearnet_shift_fast.lib
     - timing model of the block in one mode at one corner
     - slow or fast

The slow corner is the cell libraries at 1.08 V and 125 C with the slow SPEF, and the fast corner the cell libraries at 1.32 V and -40 C (the SRAMs' at -55 C) with the fast SPEF.
No typical-corner view is built.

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

The kit's extraction rules for the router hold a single model, the nominal one.
The kit also ships minimum, nominal and maximum rules made with open tools, which its own flow configuration leaves commented out in favour of the nominal rules from a reference extractor, so we do not use them either.
Sign-off times its slow corner with every capacitance 1.12 times the nominal one and its fast corner with 0.88 times, with nominal resistance in both, and the views follow it so that the chip times the block as it was signed.

Both SPEF files therefore come from one extraction of the routed block with the kit's nominal rules by the layout tool.
hearnet_slow.spef has every ground and coupling capacitance, and every net total, multiplied by 1.12.
hearnet_fast.spef has them multiplied by 0.88.
Resistances are the nominal ones in both, the capacitance unit is 1 pF in both, and a comment under the header of each file states its factor.
Coupling capacitances are kept as couplings.

Note that this extraction is not sign-off's own. The mean clock arrivals below differ from sign-off's by up to 0.08 ns.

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

Hear-Net B
----------

Hear-Net B (release 2.0) has release 1.1's function and registers in a die of 2137.44 x 1640.52 um (1.303:1) in place of 2070.72 x 1693.44 um, with its own pins, clock trees and views.
``make b-checks`` builds its views from layout run 57 into build/b/views/ the same way, and B's figures in this section come from their summary in release 2.0's release run, which reads that run's sign-off of the same database.
The views check passed on them (12 of 12), with 212 ports as in release 1.1.
Release 1.1's figures below come from its views in release 1.1's release run.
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
   * - clk_line insertion, mean over its registers, func slow and fast (ns)
     - 2.575 and 1.055
     - 2.555 and 1.042
   * - clk_ring insertion, mean over its registers, func slow and fast (ns)
     - 2.546 and 1.056
     - 2.691 and 1.143
   * - clk_scan insertion, mean over its registers, shift slow and fast (ns)
     - 2.724 and 1.101
     - 2.681 and 1.082
   * - sb_* inputs, latest arrival, func slow (ns, budget 2.60)
     - 5.24
     - 5.12
   * - coef_ready, latest arrival, func slow (ns, budget 3.40)
     - 4.20
     - 4.14
   * - coef_* outputs, latest, func slow (ns, budget 3.11)
     - 1.92
     - 0.92
   * - IR drop (mV)
     - 14.858
     - 13.535
   * - hold-fix cells, share of standard-cell area
     - 1.827%
     - 1.783%
