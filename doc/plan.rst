Hear-Net design plan
====================

Hear-Net watches the echo path of a full-duplex coax node and decides when the echo canceller's coefficients should be replaced.
A shadow filter adapts beside the canceller in every one of the 64 subbands.
When the shadow's residual beats the canceller's own residual by a set margin for enough consecutive blocks, the block copies the shadow coefficients across the coefficient port.
It also restarts adaptation with a large step when the echo path seems to change.

The block is one flat level, ``hearnet``, in IHP SG13G2 at 153.6 MHz (clk_line, 6.51 ns), with 14 SRAMs.
The RTL is frozen at commit 57eedb1, after the first whole sign-off run called for its last change (the coefficient port registers take coef_ready as an enable), and the outline is fixed at 2070.72 x 1693.44 um.
Later RTL changes need a reason from a report, a review or a failing test, and the run record names it.
It was planned at about 100,000 cells with TAPS at 8.
The first synthesis at TAPS 8, the largest allowed, gave 64,486 cells (runs/first_synthesis.rst), so TAPS stays at 8 and the planned size is about 65,000 cells.
This document is the specification of its function and implementation.
What is seen at the ports and registers is in the interface document, and this one refers to it for port behaviour.

Data flow
---------

Samples arrive at most one every two cycles, in subband order, so a subband comes back every 128 cycles.
The block works in slots of two cycles on a free-running phase.
In a slot's first cycle (phase 0) every memory is read, and in its second cycle (phase 1) every memory may be written.
A sample that is accepted on the wrong phase waits one cycle in a one-entry buffer.
Each memory therefore sees at most one read and one write per slot, and a single-port macro is enough.
No pipeline is longer than 100 cycles, so a subband's row is always written back long before the subband is read again, and nothing needs a bypass.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Job
   * - input capture and history
     - hn_capture
     - hist0..2
     - input registers, input rules, frame and block counters, history, memory clearing
   * - shadow filter array
     - hn_shadow, hn_mult_bank, hn_nlms_norm
     - coef0..4
     - FIR, error, NLMS update on one bank of 4·TAPS real multipliers
   * - statistics
     - hn_stats
     - stat0..3, resid0..1
     - leaky energies, sign cross-correlation, block sums, 16-block residual history
   * - decision and retraining
     - hn_decide
     -
     - win counting, swap marks, retrain triggers, step-size schedule
   * - swap engine
     - hn_swap
     -
     - coefficient port, marks, two-row buffer
   * - register ring
     - hn_ring_node, hn_regs
     -
     - ring protocol on clk_ring, register file on clk_line, crossing
   * - wrappers
     - hn_sram_64x64, hn_sram_256x64, hn_clock_gate, hn_sync, hn_reset_sync, hn_clock_mux
     -
     - the only modules that hold kit cells and macros

Arithmetic
----------

All values are two's complement integers unless called unsigned.
``a >> n`` is an arithmetic shift right (rounding towards minus infinity), and ``sat_N(v)`` clamps v to the range of an N-bit signed number.
A complex value has a real part (I) and an imaginary part (Q).
In the notation below x is the reference, d the received signal and r the active residual, all complex with 12-bit parts.
TAPS is the number of shadow taps (8).

History window
~~~~~~~~~~~~~~

A history row holds eight reference samples of one subband, 24 bits each as {I, Q}.
Field j occupies row bits 24j+23 to 24j.
All samples of a frame are written at the same field, the history pointer hptr.
hptr is a 3-bit counter that is 7 after reset and advances by one (wrapping at 8) at every accepted subband-0 sample, before that sample is written.
It is never reloaded by a block start, a resynchronisation or a change of BLOCK_FRAMES.

For sample n of a subband, the window is x(n), x(n-1), ..., x(n-7), where x(n) is the new sample and x(n-k) is field (hptr - k) mod 8 of the row read before the write.
The new sample then replaces field hptr, which held x(n-8).
After memory clearing every field is zero.

FIR and error
~~~~~~~~~~~~~

The shadow coefficients of a subband are W(0) to W(TAPS-1), complex with 18-bit parts and 16 fractional bits.

::

   accI = sum over k of ( W(k).I * x(n-k).I - W(k).Q * x(n-k).Q )
   accQ = sum over k of ( W(k).I * x(n-k).Q + W(k).Q * x(n-k).I )
   y    = (acc + 2^15) >> 16             each part
   e    = sat_12(d - y)                  each part

e is the shadow residual.
It feeds both the statistics and the update.

Reference power and normalisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each subband keeps a 24-bit unsigned running reference power P.

::

   p     = x(n).I^2 + x(n).Q^2                      (unsigned, at most 2^23)
   P'    = P - (P >> 3) + (p >> 3)                 new P, stored
   Q     = P' + 2^16                               regularised power
   m     = index of the highest set bit of Q       (16 to 24)
   f     = (Q >> (m - 4)) & 15                     four bits below the leading one
   R     = floor(65536 / (33 + 2 f))               1040 to 1985, a 16-entry table
   sh    = m + step - 16                           0 to 23

R times 2^-(m+11) approximates 1/Q within 3%, so no divider is needed.
step is the subband's step-size exponent (0 to 15), and a larger step means slower adaptation.

Update
~~~~~~

::

   g     = sat_18((e * R + round) >> sh)           each part; round = 2^(sh-1) when sh > 0, else 0
   dI(k) = (g.I * x(n-k).I + g.Q * x(n-k).Q + 2^13) >> 14
   dQ(k) = (g.Q * x(n-k).I - g.I * x(n-k).Q + 2^13) >> 14
   W'(k) = sat_18(W(k) + d(k))                     each part, when ADAPT_EN is 1
   W'(k) = W(k)                                    when ADAPT_EN is 0

This is the NLMS step W += mu · e · conj(x) / (8 Q) with mu = 2^-step, scaled to the stored format.
The FIR products and the update products both multiply an 18-bit operand (W or g) by a 12-bit operand (a reference part), so one bank of 4·TAPS multipliers of 18 by 12 bits serves both.
The bank works on the FIR of one sample in a slot's first cycle and on the update of an earlier sample in the slot's second cycle.

With ADAPT_EN at 0 the FIR, the error, P and the step schedule go on as usual and the taps are written back unchanged, so the shadow is still measured correctly.
Only registers that serve the update alone are gated.

The row written back carries P', the new step (see Decision) and the new taps.

Statistics
~~~~~~~~~~

For each accepted sample, with e from the FIR above:

::

   u(v)   = (v.I^2 + v.Q^2) >> 8                   for v in x(n), d, r, e; at most 2^15
   L(v)  <= L(v) - (L(v) >> 4) + u(v)              20-bit unsigned leaky energies
   s(l)   = sgn(r.I, x(n-l).I) + sgn(r.Q, x(n-l).Q)   for lags l = 0..7
            where sgn(a, b) is +1 when a and b have the same sign bit, else -1
   c(l)  <= c(l) - (c(l) >> 4) + 8 s(l)            10-bit signed, lags 0..7
   S_act <= (first ? 0 : S_act) + (u(r) >> 2)      20-bit block sums
   S_sh  <= (first ? 0 : S_sh)  + (u(e) >> 2)

first is 1 for the subband's sample in the block's first frame.
None of these can overflow its width, so no saturation is needed.

At the subband's sample in the block's last frame (a block-end sample), after the updates above:

::

   F_act = min(S_act >> 3, 65535)                  16-bit block residual energies
   F_sh  = min(S_sh >> 3, 65535)
   old_act, old_sh = the fields written 16 blocks ago (0 after clearing)
   mean  = H_act >> 4                              H_act before this block's update
   H_act <= H_act + F_act - old_act                21-bit sums of the last 16 blocks
   H_sh  <= H_sh + F_sh - old_sh
   F_act, F_sh replace old_act and old_sh in resid0 and resid1

The residual history is addressed by the block number b modulo 16, where b is 0 for the first block after reset and goes up at every accepted block start, relocks included,, and holds four subbands per 64-bit word.
The address is {b mod 16, subband bits 5:2}, and the subband's field is bits 16·(subband mod 4)+15 to 16·(subband mod 4).

Statistics row
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - L(x), reference energy
   * - 39:20
     - L(d), received energy
   * - 59:40
     - L(r), active residual energy
   * - 79:60
     - L(e), shadow residual energy
   * - 159:80
     - c(0) to c(7), c(l) at bits 80+10l+9 to 80+10l
   * - 179:160
     - S_act
   * - 199:180
     - S_sh
   * - 220:200
     - H_act
   * - 241:221
     - H_sh
   * - 245:242
     - win count
   * - 246
     - corr_high
   * - 255:247
     - zero

stat0 holds bits 63:0, stat1 bits 127:64, and so on.

Decision
~~~~~~~~

A decision is made at each block-end sample, with the DECIDE and STEP values copied at the block's first sample.

::

   win       = S_sh * (16 + MARGIN) < S_act * 16
   jump      = (b >= 16) and (F_act > (mean << JUMP_SHIFT))
   cmax      = largest |c(l)| over l = 0..7, after this sample's update
   rise      = (cmax >= CORR_THRESH) and not corr_high
   corr_high <= (cmax >= CORR_THRESH)
   retrain   = jump or rise

If retrain is 1, the win count is cleared, step becomes STEP_FAST, and the subband's mark is cancelled, whatever win is.
Otherwise step moves one towards STEP_SLOW (up by one if below it, down by one if above it), and then, if win is 1, the win count goes up by one, and when it reaches or passes SWAP_BLOCKS (0 acts as 1) the subband is marked and the count is cleared.
If win is 0, the win count is cleared and the subband's mark is cancelled.
Samples other than block-end samples leave step and the win count as they are.
The block-end sample's own update uses the step held before its decision.

The jump test needs 16 blocks of history, so it is off in the first 16 blocks after reset.
After clearing, step is 0, so the first blocks adapt fast and then settle at STEP_SLOW.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Address
     - Contents
     - Bit mask
   * - hist0..2
     - 64x64
     - subband
     - history row bits 63:0, 127:64, 191:128
     - the 24-bit field at hptr
   * - coef0..4
     - 64x64
     - subband
     - coefficient row bits 63:0 to 319:256
     - all ones
   * - stat0..3
     - 64x64
     - subband
     - statistics row bits 63:0 to 255:192
     - all ones
   * - resid0, resid1
     - 256x64
     - {b mod 16, subband 5:2}
     - F_act, F_sh of four subbands
     - the subband's 16-bit field

The coefficient row holds tap k at bits 36k+35 to 36k, as {Q, I} with I in the lower 18 bits, for k below TAPS.
Bits 311:288 hold P and bits 315:312 hold step.
Other bits are written as zero.

After rst_line_n is released, the block spends 256 cycles clearing.
Every memory is written with zeros at every address, one write per cycle (no reads), using the low address bits of one 8-bit counter.

Unit interfaces
---------------

Internal timing is counted from S, the phase-0 cycle in which a sample's slot presents its read address to the memories.
Every memory address, data, mask and control input is driven straight from a register beside the macro, and every DOUT bit goes straight into a register.
A value is said to be valid at S+k when it is the output of a register during cycle S+k.

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Valid at
     - Content
   * - clearing, clear_addr[7:0]
     - capture, all memory owners
     - level
     - memory clearing in progress and the address to clear
   * - evt_valid, evt_sub[5:0], evt_ref, evt_rx, evt_res [23:0], evt_first, evt_last, evt_block_start, evt_block_end, evt_blk[3:0], evt_hist_full
     - capture, all
     - S-1, one cycle
     - the accepted sample, first or last frame of its block, block start (subband 0, first frame), block end (subband 63, last frame), block number mod 16, 16 blocks done
   * - win_valid, win_x[191:0]
     - capture, shadow and statistics
     - S+3, held for the slot
     - the window, x(n-k) at bits 24k+23 to 24k as {I, Q}
   * - sh_valid, sh_res[23:0]
     - shadow, statistics
     - S+8
     - e as {I, Q}
   * - dec_valid, dec_retrain, dec_decay, dec_mark, dec_cancel, dec_step_fast[3:0], dec_step_slow[3:0]
     - decide, shadow and swap
     - S+11
     - the sample's decision (only block-end samples carry actions) and the copied step limits
   * - st_rd_valid, st_rd_sub, st_rd_row[255:0]
     - statistics, registers
     - S+3
     - the statistics row as read, for the snapshot
   * - wb_valid, wb_sub, wb_row[TAPS·36-1:0]
     - shadow, swap
     - S+13
     - the coefficient taps being written back

The accepted sample's evt_valid comes two or three cycles after the cycle in which it was on the port (input register, rule check, and one cycle in the buffer on the wrong phase), so the coefficient write-back (S+13) lands at most 17 cycles after arrival.
The swap engine takes a marked row from wb_row at S+13 and can offer its first beat at S+14, at most 18 cycles after the sample was on the port.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - clk_line
     - 6.51 ns
     - port at the southwest corner, through u_clk_line_mux
     - almost all, and the 14 SRAMs
   * - clk_ring
     - 40 ns
     - port beside it, through u_clk_ring_mux
     - the ring node and its synchronisers
   * - clk_scan
     - 40 ns
     - port beside them
     - both trees in scan shift

The block has two modes.
In func, test_mode and scan_en are low, and clk_line and clk_ring are asynchronous to each other.
Every path between them is a listed crossing: two-stage synchronisers carry the request and acknowledge toggles and the other domain's reset, and the payload is held in registers that the toggles qualify.
The constraints bound each crossing with a maximum delay of 6.0 ns, one clk_line period less a margin, and drop its hold check.
In shift, test_mode and scan_en are high, and clk_scan drives both trees through the two clock muxes.
Because one clock then drives both trees, the clk_ring tree is built to the insertion delay of clk_line within 0.3 ns.
A short ring tree would clock the ring's port registers about 2 ns before clk_scan's mean arrival, outside the 1.2 ns that sign-off allows for port registers at a 40 ns period, and every ring-to-line path would need hold buffers in shift mode.

Clock gates (hn_clock_gate on the kit's sg13g2_slgcp_1, test enable on scan_en) gate the slot-enabled pipeline registers of the shadow array and the statistics, and the registers that serve only the update when ADAPT_EN is 0.
The coefficient memories' interface registers and the slot timing stay outside the adaptation gate, because the swap engine and memory clearing need them with adaptation off.

Resets
------

Each domain has its own reset, asserted asynchronously and released through hn_reset_sync, which test_mode bypasses.
Each reset is also synchronised into the other domain.
The receiving side uses that copy to block requests and to realign the request and acknowledge toggles, and the request path is one stage longer than the reset copy, so a reset of one side never looks like a new request or a finished one on the other.
Payload registers of the crossing have no reset.
The outcome of each reset alone is given in the interface document (Resets).

Timing budgets
--------------

Setup is met at the slow corner (1.08 V, 125 C) and hold at every corner, with 5% OCV, 0.2 ns setup uncertainty and 50 ps hold uncertainty.
Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Input delay
     - Output delay
   * - sb_*
     - func
     - 2.6 ns
     -
   * - coef_ready, coef_*
     - func
     - 3.4 ns
     - 3.4 ns
   * - ring_*
     - func
     - 18 ns
     - 18 ns
   * - all ports
     - shift
     - 10 ns
     - 10 ns

The SRAM read path sets the structure of every unit.
A macro's clock-to-output is 5.15 to 5.3 ns at the slow corner, or up to 5.55 ns with the late derate, which leaves about 0.7 ns of the 6.51 ns cycle for setup, uncertainty and wire.
Every DOUT bit therefore goes straight into a register within 50 um of its pin, and every address, data, mask and control input is driven straight from a register beside the macro.
No west-edge capture register drives a macro pin in one cycle.

SRAM inputs have long hold times: data and masks 1.0 ns at the slow corner and 0.41 ns at the fast corner, addresses 0.85 and 0.35 ns.
The macros' clock pins are balanced about 0.35 ns ahead of their interface registers.
That costs nothing at their inputs, whose setup requirement is negative, and adds 0.35 ns to the read path.
The advance shrinks to about 0.17 ns at the fast corner and cannot grow within the 0.6 ns skew, so it does not close hold alone.
We plan one delay cell (sg13g2_dlygate4sd3_1, 0.62 ns slow and 0.29 ns fast) on each data, mask and address net before its fan-out.
That is about 800 nets and 13,000 um2, about 0.65% of the standard-cell area, booked under the macro cause of the 2% hold budget.

clk_line has at most 3.0 ns insertion delay and 0.6 ns skew over its registers at the slow corner, the macros' planned advance included.
clk_ring has at most 0.8 ns skew.
Port registers stay within 0.5 ns of their clock's mean arrival, so the west capture registers near the clock entry get a delayed branch.

Throughput and swap latency
---------------------------

One sample every two cycles is the design rate, and every unit takes a new sample in every slot, so the block sustains it without stalls.
The swap latency is set by the pipeline: an accepted sample's slot starts 3 or 4 cycles after it was on the port (input register, rule check, and one cycle in the buffer on the wrong phase), its row is written back at S+13, and a marked row can go out at S+14.
The worst case, subband 63 alone marked at a block end, therefore offers its first beat at most 18 cycles after the block's last sample, which is the specification's limit with no cycle to spare.

Floorplan
---------

The die is 2070.72 x 1693.44 um (3.51 mm2, 1.22:1), frozen at RTL freeze together with the core, the spine and the pins.
It was sized from the netlist of layout run 33 as follows.
The standard cells after the scan swap, with 18% added for the clock trees, repair and hold cells, and the SRAMs fill 62% of the core.
A core of 1.3:1 would be shorter than the spine with 40 um of rows above and below it for the routes round its ends, so the spine sets the core height (the spine's 1595.26 um plus the end rows, rounded up to whole rows, gives 1678.32 um) and the width follows from the area.
The core keeps two rows (7.56 um, and 7.68 um across) clear of the die edge for the pins' wires.
The spine stands with 45% of the free width on its west side, because the east half holds the multiplier bank, the NLMS update and the swap engine, and its ends leave 37.8 um and 45.26 um of rows.
The subband input pins are centred on the history channels and the coefficient port on the coefficient channels.
Run 33 ended at 62.6% (1,368,241 um2 of cells and 792,231 um2 of SRAMs).

``flow/floorplan.py`` now holds these figures as constants: the die, the core, the spine's corner at (580.32, 45.36) um, and the pin groups' centres (west 1219.05 um, east 897.75 um) and starts on the south edge.
It prints the utilisation that the netlist gives inside the frozen core and stops when that exceeds 70%, the placement density, or when the spine no longer fits.
``make outline-check`` compares the routed DEF's die area and every pin shape with the frozen reference taken from run 33's routed DEF, and ``make outline-check-bad`` and ``make floorplan-fit-bad`` show that a moved pin and an oversized netlist are caught.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (run 33)
   * - Cells of the netlist
     - 998,364 um2
   * - Cells after the scan swap (9,785 scan flops)
     - 1,141,055 um2
   * - SRAMs (twelve 64x64 of 784.48 x 64.36 um, two 256x64 of 784.48 x 118.78 um)
     - 792,231 um2
   * - Core
     - 2055.36 x 1678.32 um, two rows inside the die edge
   * - Spine
     - 784.48 x 1595.26 um, its west edge at x = 580.32 um

The 14 SRAMs stand in one column, the spine, with 45% of the free width on its west side.
They are paired face to face: an R0 macro above with its pins on its south edge, an MX macro below with its pins on its north edge, and a channel between them that holds both macros' interface registers.
Every channel edge falls on a row boundary, so the planned heights and gaps are rounded up to whole rows of 3.78 um.
The gaps between pairs come out at 11.14 um (9.64 um above the residual pair) and carry hard placement blockages.

The macros block Metal1 to Metal4, and Metal5 runs east-west, so a channel's nets can leave only sideways on Metal3 and Metal5 within the channel's own height.
A statistics macro faces a coefficient macro, so statistics buses leave west and coefficient buses leave east.
The residual pair sends its two 64-bit read words west, because the subband's field is picked behind the read-data registers, so its channel is as tall as the others.

.. list-table::
   :header-rows: 1

   * - Pair, north to south
     - Planned channel
     - Channel in rows
     - West end
     - East end
   * - hist1 / hist2
     - 70 um
     - 71.82 um (19 rows)
     - new sample, masks
     - 128 DOUT
   * - stat0 / coef0
     - 70 um
     - 71.82 um
     - stat0
     - coef0
   * - stat1 / coef1
     - 70 um
     - 71.82 um
     - stat1
     - coef1
   * - hist0 / coef4
     - 84 um
     - 86.94 um (23 rows)
     - new sample, masks
     - hist0 DOUT, coef4
   * - stat2 / coef2
     - 70 um
     - 71.82 um
     - stat2
     - coef2
   * - stat3 / coef3
     - 70 um
     - 71.82 um
     - stat3
     - coef3
   * - resid0 / resid1
     - 70 um
     - 71.82 um
     - both read words, one field each way
     - none

Below the spine lie 37.80 um of rows (ten rows) and above it 45.26 um.
A cell placed there could only send its wires east or west along the band, as in a channel, so both bands are hard placement blockages over the spine's width and halo and carry only the wires that go round the spine's ends.
Traffic between the two halves crosses the spine on Metal5 over the macros.

Each channel is an exclusive placement region.
Its group holds the registers and tie cells that connect straight to its macros' pins, the repair cells whose every pin stays in it, the delay cells in front of its SRAM inputs and the clock buffers whose sinks all stand in it.
The read-data registers stand in the four rows nearest their macro's pins, at most 30 um along the channel from their pin, and stay fixed through global placement.
A keep-out of 10 um beside each macro and one row at its pin edge, and a soft blockage 15 um deep at each channel mouth, keep other cells away.

West of the spine lie input capture next to the west pins, the statistics and the decision.
East of it lie the multiplier bank, the NLMS update and the swap engine, with the coefficient port on the east edge.
The ring node, the clock muxes and the reset synchronisers stand in a region of 192.78 um square at the southwest corner beside the clock entry, and the scan ports follow the clocks along the south edge.
The subband pins are centred on the history channels and the coefficient pins on the coefficient channels.

Signals route on Metal2 to Metal5.
The global router keeps part of each layer for detailed routing, and the channel ends set how much can go: with the reserves below, the global route before the clock tree ends with under 20 tracks of overflow (run 33), and detailed routing clears it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - Reserve for detailed routing
     - 50%
     - 15%
     - 15%
     - none

The layout reads the same views as sign-off, those of the flow platform: its technology LEF, the cell LEF and the two SRAM LEFs, the cell and SRAM Liberty at the slow corner (1.08 V, 125 C), and from the clock tree on also at the fast corner (1.32 V, -40 C for the cells, -55 C for the SRAMs).
Estimates use the platform's wire values, and extraction its rules file.
The GDS merges the routed DEF with the kit's cell layouts and the two SRAM layouts of the platform.

Clock tree
----------

clk_line enters at the southwest corner of the south edge and reaches its registers through u_clk_line_mux.u_cell and a buffer tree (sg13g2_buf_4, _8 and _16).
The kit's fanout limit of eight binds clock nets too, so a leaf drives eight sinks at most.
The tree builder is held to a skew of 0.2 ns, because it spends skew on data paths otherwise, and clock nets keep the default width and spacing, since the channel ends have no tracks to spare.
The SRAM clock pins are given a latency of -0.35 ns before the tree is built, which the builder turns into an advance and then removes.
The builder makes that advance longer than asked, so each SRAM's own leaf buffer, a sg13g2_buf_16 that drives the clock pin alone, is then sized down to sg13g2_buf_4 in its place, which takes about 0.08 ns of the advance back (layout run 40).
Clock gates sit early in their branch, which costs their enables the time of the branch, so enable logic that was placed far from its gate is copied beside it before repair.

clk_ring is built as its own tree and then gets delay cells at its root until its mean insertion delay is within 0.3 ns of clk_line's, for shift mode, in which clk_scan drives both trees.
After the tree, the constraints are read again, so that the port delays count from the trees' mean arrival, and setup is repaired.

The project's clock report on the routed design of run 40 gives these figures, with derates and with the routed wires at sign-off's capacitance (the nominal extraction times 1.12 at the slow corner and 0.88 at the fast), in sign-off run 5.

.. list-table::
   :header-rows: 1

   * - Figure (run 40, func mode)
     - Slow corner
     - Fast corner
   * - clk_line insertion at the registers, least, mean and most
     - 2.599, 2.704, 2.957 ns
     - 1.060, 1.108, 1.220 ns
   * - clk_line skew over the registers
     - 0.358 ns
     - 0.160 ns
   * - clk_line skew with the SRAMs
     - 0.557 ns
     - 0.257 ns
   * - SRAM clock pins ahead of their interface registers, least, mean and most
     - 0.25, 0.33, 0.38 ns
     - 0.12, 0.15, 0.17 ns
   * - clk_ring mean insertion, and skew
     - 2.673 ns, 0.015 ns
     - 1.109 ns, 0.005 ns
   * - Port registers, worst distance from their clock's mean arrival
     - 0.090 ns
     - 0.034 ns

The skew with the SRAMs keeps 0.043 ns of its limit, and most of it is the advance; clk_line insertion keeps 0.043 ns of its 3.0 ns.
Sign-off reads a clock latency of 2.78 ns and 54 ps of clock slew at the typical corner (sign-off run 5).

Hold is repaired in func and shift at both corners.
Each net into SRAM data, mask and address pins that misses 0.15 ns of hold after the tree gets one sg13g2_dlygate4sd3_1 in front of its macro pins in each channel, and repair pads what is left, with 0.08 ns in hand after the tree and 0.1 ns on the routed wires.
On the routed wires, slew and load are then repaired once more with the flow's 25% margin on every extracted net, the changed nets are routed again and hold is repaired a second time, because the routed repair alone mends only what breaks a bare limit (runs/margins_and_rebuild.rst).
Every hold cell is named hold_CAUSE_N after its cause, and ``build/flow/hold_cells.tsv`` lists it with its master, area and the scenes that needed it.

.. list-table::
   :header-rows: 1

   * - Cause (run 40)
     - Cells
     - Area
     - Share of the cell area
   * - macro, into the SRAM inputs
     - 1,201
     - 17,583 um2
     - 1.29%
   * - scan, into scan inputs and scan_out
     - 360
     - 4,017 um2
     - 0.30%
   * - cross, between the ring and line trees
     - 4
     - 58 um2
     - under 0.01%
   * - other
     - 244
     - 3,005 um2
     - 0.22%

Together the hold cells take 24,663 um2, 1.815% of the cell area of run 40 (sign-off run 5), against a budget of 2%.
The macro cause holds the 824 delay cells put in front of the SRAM inputs after the tree in run 40 and the cells that repair added behind them.

Power grid
----------

Metal1 follow-pin rails join TopMetal1 straps running north-south.
Over the spine, Metal5 straps run east-west across the SRAMs' Metal4 supply pins and join TopMetal1, taking at most a fifth of Metal5's tracks over the macros so that the buses keep the rest.
The block is fed at its TopMetal1 pins along the north and south edges only.
Static drop at the typical corner must stay within 3% of 1.2 V on VDD and on VSS, with the workload's activity.

Scan
----

Every register is a scan flop except the synchronisers' first stages, which end no chain.
Eight chains are stitched by location after the first global placement and balanced within 10%.
A chain that passes from one tree to the other gets a lockup latch.
A project script shifts a pattern through every chain in simulation.

Hear-Net B floorplan and clock plan
-----------------------------------

Hear-Net B, release 2.0, is release 1.1's function at the specification's outline of about 1.3:1.
It takes the patched copy of release 1.1 and its netlist (64,930 cells) into a floorplan and a clock tree of its own, and is signed off on its own against release 1.0's limits with two goals added: a die area of 3,489,000 to 3,524,000 um2 and a die aspect (width over height) of 1.25 to 1.35.
Releases 1.0 and 1.1 keep their layouts, and every stage script of release 1.0 serves B unchanged where it can.
The B flow builds into build/b with B's floorplan script, ``flow/floorplan_b.py``, and B's settings, ``flow/settings_b.mk``, which name only what differs from release 1.0's.

Outline
~~~~~~~

The die is sized as release 1.0's was: the standard cells after the scan swap, with 18% added for the clock trees, repair and hold cells, and the SRAMs fill 62% of the core.
For an aspect of 1.3 the core comes out at about 2120 x 1631 um, which rounds down to 430 rows.
At that height a width of 4421 sites gives release 1.0's die area within 0.01%, in the middle of the goal, at 62.1%.
The core keeps two rows clear of the die edge for the pins' wires, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells of release 1.1's netlist
     - 1,002,175 um2
   * - Cells after the scan swap (9,786 scan flops)
     - 1,145,085 um2
   * - Planned cells, with 18% for trees, repair and hold
     - 1,351,200 um2
   * - SRAMs
     - 792,231 um2
   * - Core
     - 2122.08 x 1625.40 um (4421 sites, 430 rows), from (7.68, 7.56) um
   * - Die
     - 2137.44 x 1640.52 um, 3,506,514 um2, 1.303:1
   * - Planned utilisation
     - 62.1%

Release 1.0's spine of 1595.26 um would leave 15 um of rows at each of its ends in this core, too little for the routes round them, so the SRAMs stand in three columns instead, one for each group.
Each column stands on the north or the south core edge, so that no column leaves a thin band of rows between its end and the die edge.
At most two columns share any height, because two columns of 784.48 um side by side leave only 513 um of the core's width for logic.
Four arrangements were placed and globally routed (layout runs 42 to 45, in the run record Hear-Net B floorplan candidates at placement), and the one below is run 45's.

SRAM columns
~~~~~~~~~~~~

All signal pins of both SRAMs lie on their south edge (342 on the 64x64 macro and 346 on the 256x64, on Metal2), so a macro in R0 faces south and one in MX faces north.
A column is built from its core edge outwards.
A pair faces its two macros into one channel, the upper in R0 and the lower in MX, as in release 1.0.
The last macro of a column with an odd count stands alone at the column's free end and faces away from it, into the open rows, with its interface registers in an apron of eight rows (30.24 um) in front of its pins.
Back-to-back macros stand at least 8 um apart on the row grid, and the gaps between them are hard placement blockages, as are the slivers of rows between a column and its core edge.

.. list-table::
   :header-rows: 1

   * - Column
     - Edge
     - West edge
     - From the edge outwards
     - Depth
     - Beside it
   * - history
     - north
     - 17.76 um
     - hist1 / hist2, hist0 facing south
     - 310.06 um
     - input capture below, the window registers east
   * - coefficients
     - north
     - 1060.32 um
     - coef0 / coef1, coef2 / coef3, coef4 facing south
     - 533.08 um
     - multiplier bank west and below, update and swap engine east
   * - statistics
     - south
     - 400.32 um
     - resid1 / resid0, stat3 / stat2, stat1 / stat0
     - 742.58 um
     - statistics and decision west and above, register file and ring node southwest

The columns follow the data flow.
Capture takes the subband input on the west edge and writes the history, whose window (192 bits) goes east to the shadow filter.
The shadow filter holds 63% of the logic (the multiplier bank alone 18%), so the coefficient column stands where the shadow logic can gather on both of its sides and below its free end.
The swap engine takes the write-back row (288 bits) from the shadow filter and drives the coefficient port on the east edge, in the strip of 275 um east of the coefficient column.
Statistics and decision take about 100 bits from capture and 24 from the shadow filter, and send the statistics row (256 bits) to the register file beside the ring node, so they stand in the southwest with their own column.
The history column stands against the west core edge: its channel then sends every bus east, and the north band keeps a strip of 238 um between the history and coefficient columns for the multiplier bank.
The shares of logic come from the synthesized netlist, with each gate counted to the unit of the registers that it connects.

Channels
~~~~~~~~

Every macro brings 125 to 138 signal nets to its interface registers: 64 read-data bits, up to 64 data bits, the address and three enables (release 1.0's placement, run 40).
Its 140 to 213 BIST and spare pins are tied, each through a tie cell of its own in the channel.
In run 40 the west ends of the 71.82 um channels carried 210 to 262 nets, counted from the placed cells, with at most 2 tracks of global-route overflow (6 at hist0_coef4, 86.94 um), which is about 3.5 nets per um of channel height.
In B both macros of a pair belong to one unit, so a pair whose logic stands on one side sends about 270 nets out of one end, and a channel of 75.60 um (20 rows) holds about 265 at run 40's density.
Every pair channel of B is planned at 20 rows, 3.78 um more than release 1.0's, except coef2_coef3.
In layout run 44, 383 nets of coef2_coef3 reached cells outside the channel east of its middle, because the shadow logic lies below and east of the column, and its east end overflowed by 60 tracks, so that channel has 22 rows (83.16 um).

As in release 1.0, each channel and each apron is an exclusive placement region for its macros' interface registers, tie cells, delay cells and clock leaves, the read-data registers stand fixed in the four rows nearest their pins through global placement, and soft blockages 15 um deep keep other cells from the channel mouths.
The global router keeps release 1.0's reserves (Metal2 50%, Metal3 15%, Metal4 15%, Metal5 none).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Place
   * - sb_valid, sb_block_start, sb_index, sb_data (80 pins, Metal3, 3.36 um pitch)
     - west
     - centred at y = 1180 um, below the history column and beside capture
   * - coef_valid, coef_ready, coef_cmd, coef_addr, coef_data (91 pins, Metal3)
     - east
     - centred on the two coefficient channels, y = 1417.50 um, beside the swap engine
   * - clk_line, clk_scan, clk_ring (Metal4, 19.2 um apart)
     - south
     - from x = 27.68 um, the clock entry at the southwest corner
   * - resets, test_mode, scan_en, scan_in, scan_out, ring ports (38 pins, Metal4, 3.84 um pitch)
     - south
     - from x = 85.28 um, beside the clocks

The clock corner region of release 1.0 (192.78 um square at the southwest corner, with the ring node, the clock muxes and the reset synchronisers) stays as it is, and no column comes within its halo of it.

Power grid
~~~~~~~~~~

The grid is built as release 1.0's: Metal1 follow-pin rails, TopMetal1 straps of 3 um every 80 um running north-south, and over each macro Metal5 straps of 1.6 um every 25.2 um across its Metal4 supply pins, joined to TopMetal1.
The block is fed at its TopMetal1 pins along the north and south edges only, so the columns, which stand on those edges, lie under the straps nearest the pins.
The middle of the die is 820 um from either edge, against 847 um in release 1.0, whose static drop was 1.07% on VDD and 1.24% on VSS (sign-off run 5).
With sign-off run 5's power (139.6 mW in the cells, spread by area, and 60.5 mW in the SRAMs) and sign-off's layer resistances, ``make b-ir-estimate`` gives 0.94% on VDD and 0.97% on VSS on run 45's placement, against 1.01% and 1.03% on run 40's by the same estimate, so B's grid keeps release 1.0's margin to the 3% per rail.

Clock tree
~~~~~~~~~~

clk_line enters at the southwest corner as before, and its mux stays in the clock corner.
The targets are at most 2.85 ns of insertion and 0.50 ns of skew with the SRAMs at the slow corner, measured as release 1.0's were (0.15 ns and 0.10 ns tighter than release 1.0's limits).
In run 40 the routed tree read 0.14 ns later at its latest register at sign-off's extraction than at the clock tree stage, so the tree stage must end with its latest register at about 2.7 ns.

Release 1.0's tree does not carry over.
Its tree builder, with the same options and advance, gave 3.040 ns mean and 3.370 ns latest insertion on run 45's global route, against 2.700 and 2.816 ns on run 40's, and its clock wire grew from 465 to 728 mm by its own count for about the same half-perimeter of clock nets.
The columns are the cause: Metal2 and Metal4 are blocked over a macro, so a clock net whose driver and loads stand on two sides of a macro has to go round the column, and a channel can only be entered at its ends.
In run 45's estimate, 189 clock nets crossed a macro in this way, at least 112 mm of detour in all, and each SRAM's own leaf buffer stood where the rows were free, often behind the macro's back (stat3's 400 um from its pin, with 0.685 ns of slew at the pin after sizing in run 44).
Run 40's spine left its leaves at the channel mouths, and none of its clock nets crossed a macro.

The tree is therefore built in two steps (``flow/channel_clock.tcl``).
First every channel and apron gets a subtree of its own inside it for each clock net that reaches it, as the reset and scan-enable trees of release 1.0 are built: a sg13g2_buf_16 root at the channel end that faces the middle of the die, and levels of buffers down to leaves of at most eight of the channel's registers.
A pair channel holds about 280 interface registers along its 784 um, so its subtree has three levels below the root.
Each SRAM's clock pin sits in the middle of its pin edge, 386.5 um from the macro's west edge, so both clock pins of a pair face each other across the channel, at most 392 um from their farthest interface register.
Each SRAM's leaf (sg13g2_buf_4) stands beside its pin and hangs from the channel's root, two buffers fewer than its registers' leaves, which gives the advance by structure in place of the builder's latency. The subtree's levels drive short hops, so the two buffers came to 0.186 ns in run 45's estimate, about one level of the main tree.
Then the tree builder builds the rest of the tree to the registers outside the channels and to the channel roots, with sg13g2_buf_16 for its upper levels, where it had driven hops of 400 to 600 um with sg13g2_buf_4.
On run 45's global route this gave 2.681 ns mean and 2.886 ns latest insertion, 330 mm of clock wire, and the SRAMs 0.186 ns ahead of their interface registers (``make b-clock-estimate``, timed on placement wires), against 2.531 and 2.693 ns on run 40's global route with the same recipe.
The latest register is 0.19 ns over the tree stage's 2.7 ns, so the clock stage still has to take about one level out of the trunk.
The trunk runs from the clock corner north through the west rows and east along the band between the statistics column (top at 752 um) and the coefficient apron (bottom at 1096 um), which no column crosses.
Its levels get double width and spacing on Metal4 and Metal5, since unlike release 1.0's they cross no channel end, while the channel subtrees and the leaves keep the default rule.

The SRAM read paths need no advance.
In sign-off run 5 the worst read path (stat1 into its read-data register) kept 0.184 ns of setup slack at the slow corner, with derates and 0.2 ns of uncertainty, once the advance of its SRAM over its registers is taken away, and every SRAM's paths kept at least that.
The advance is kept for the SRAM inputs' hold alone, and its size is set by the skew limit: the latest register may lie 0.50 ns after the earliest SRAM clock pin.
The skew with the SRAMs is the latest register's arrival less the earliest SRAM clock pin's, so it adds two parts: how far the latest register lies after the registers' mean, and how far that mean lies after the earliest SRAM.
In sign-off run 5 (layout run 40) these were 0.253 ns (2.957 less 2.704) and 0.304 ns (2.704 less 2.400), 0.557 ns in all. The advance of 0.33 ns that the same report gives is the mean of each SRAM against its own interface registers, which is not the same figure.
For 0.50 ns the two parts must share about 0.50 ns, for example 0.20 and 0.30.
The channel subtree gives each SRAM about one buffer level of advance over its registers' leaves (0.186 ns from the root in run 45's estimate), not two, and SRAMs hung from different channel roots do not share one arrival, so the earliest SRAM sets the second part.
The register spread is therefore the part to win, and the clock stage is judged on both parts, read from ``make clock-report``.

Hold cells are budgeted at 1.5% of the standard-cell area, by cause: 1.0 point for the SRAM inputs, 0.25 for scan and 0.2 for the rest.
In run 40 the 824 delay cells in front of the SRAM inputs took 0.99 points and the repair cells behind them 0.30 more, and scan and the rest 0.52 (sign-off run 5).
The delay cell stays, one for each data, mask and address net in front of its macro pins, since the SRAM's hold time (about 1.0 ns at the slow corner for a sharp data edge) is well beyond what the advance can give, and the 0.30 points of repair behind it must go: with the structural advance every SRAM stands at the same distance from its registers in the tree, and each net's delay cell stands in the channel beside its pins.
The scan and other causes shrink with a tighter register tree.
Decap cells are placed before detailed routing, and fill cells only where no decap fits.

As built (layout runs 46 to 50, runs/b_route.rst), the clock stage differs from this plan in three ways.
Every clock gate with over 64 registers drives them through a buffer tree of its own from the middle of its loads, because the tree builder reached the gates of the shadow filter and the statistics up to 1.75 ns before its last register.
The builder works below the channel subtrees and its buffers are joined back to their channel, because subtrees kept from it made the whole tree 0.2 to 0.3 ns later.
The trunk kept the default rule up to run 56.
The routed tree of run 50 misses the plan's 2.85 ns and 0.50 ns (2.894 and 0.596 ns), and hold cells came to 2.288%, over the budget above and the specification's 2%.
The early registers behind the gates' buffer trees set the skew, so there is no room for the larger SRAM advance that would save hold cells.
Layout run 55 (runs/b_clock_balance.rst) adds a balance after the tree builder: late branches lose a single-load buffer, each SRAM's leaf buffer is sized towards a floor 0.45 ns under the latest register, and registers under that floor get a clock buffer.
B's route stage repairs hold with 0.05 ns in hand, since the hold ECO pads every end under 0.05 ns after it, at the layout tool's nominal extraction with sign-off's corner factors for capacitance (not sign-off's own extraction, whose vias are heavier; release 2.1 adds a touch-up at sign-off's own extraction, runs/release_2_1.rst).
Layout run 57, release 2.0, adds the trunk's double width and spacing to every clk_line net above the last buffers before the registers and SRAMs.
Routed, run 57 gives 2.858 ns of insertion, 0.523 ns of skew with the SRAMs and hold cells of 1.783% at our own extraction (release 2.0's release run), and 2.932 ns and 0.562 ns at sign-off's own extraction (release 2.0's second release run, runs/release_2_0_close.rst), within the specification's limits and still outside the plan's 2.85 ns, 0.50 ns and 1.5%, which signoff/pending lists as missed.

Spare cells (release 2.1)
-------------------------

Release 2.1 is Hear-Net B with spare cells in its base, so that a fix found after the masks are made costs only the metal and via masks.
It keeps release 2.0's function, netlist, floorplan and scripts, and builds into build/b21 with ``B_SPARES=1`` (``make b21-final``).

Mix
~~~

The mix follows what release 1.1's change needed.
Its copied cones held 129 cells and one scan flop with reset: 24 inverters, 21 buffers, 16 a22oi, 9 nand2, 9 and2, 8 nor2b, 7 nor2, 6 nand4, 6 a21oi, 5 and3, 4 a221oi, 3 nor4, 3 and4, 2 or2, 2 nor3, and one each of o21ai, nand3 and a21o.
Most fixes add state, so every cluster holds a scan flop with reset (sg13g2_sdfrbpq_1).
The wide gates of that list can be built from two-input gates at the cost of a level, which a register path at 6.51 ns can spare, so the mix keeps the inverter, the two-input families and the a22oi that the read multiplexers are made of.
A buffer and a delay cell serve a fix that needs drive or hold on a path through a spare.

.. list-table::
   :header-rows: 1

   * - Cell
     - In every cluster
     - In every second cluster
   * - sg13g2_sdfrbpq_1
     - 1
     -
   * - sg13g2_inv_1
     - 1
     - 1
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a22oi_1
     - 1 each
     -
   * - sg13g2_a21oi_1, sg13g2_nor2b_1, sg13g2_and2_1, sg13g2_buf_2, sg13g2_dlygate4sd3_1
     -
     - 1 each

The settings are ``SPARE_CELLS``, ``SPARE_PITCH``, ``SPARE_REACH`` and ``SPARE_TIE_LOADS`` in ``flow/settings_b.mk``.
With about 8 cells a cluster, the spares come to about 2% of the 64,930 synthesized cells, above the 1% that a chip team expects, because the reach below sets the number of clusters and not the number of cells.

Clusters
~~~~~~~~

Every register must lie within 150 um of a cluster that holds a spare flop, counted as a wire runs, in x plus y.
``flow/spares.tcl`` runs inside the placement stage after the first global placement.
It lays a grid turned by 45 degrees over the registers, 250 um along x plus y, and puts a cluster at the centroid of the registers in each square.
Registers still further than 120 um from a cluster then get clusters of their own, since legalisation and repair still move registers after this step.
Each cell goes on the free site nearest its cluster's centre.
A cluster that falls into a channel or into the clock corner joins that region's group, because the SRAM interface registers of the history column stand over 150 um from any row outside their channel.
The stage fails if any register is left beyond the reach, and ``make spares-check`` measures the reach again on the routed database.

Ties, outputs and the steps that follow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate input and each flop's D input is tied low by a sg13g2_tielo of its own cluster, at most eight inputs to a tie cell, and every gate output is left open.
A metal-only fix moves an input from its tie to the logic, and a tie cell whose inputs have all moved stays in place with nothing on it.
Spares and their ties are placed FIRM, so that no legalisation, repair or hold step of the later stages moves them, and the gates and ties are also kept from repair as don't-touch cells.
The decap step fills only free sites, and B's hold ECO only replaces decap and fill cells, so neither touches a spare.
The spare flops are not don't-touch cells, because the scan stitch and the tree builder still have to connect them.
A fix that uses a spare gate first takes its don't-touch mark off.

Clock, reset and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock pin is on clk_line's root net, behind the clock mux and no clock gate, before the tree is built, so the tree builder balances it with the other ungated registers.
A fix can then use it as a register that loads every cycle, and the fix's own logic makes any enable.
Its reset pin is on the line reset tree, which is built after the spares are placed, so a used spare flop resets with the register file.
The ring node's registers run on clk_ring, so two more spare flops stand beside them in the clock corner, on the ring tree's root and the ring reset, with a tie of their own (``SPARE_RING_FLOPS``).
A spare flop has no set, so a fix that needs a register with reset value 1 puts an inverter on each side of it.

The spare flops join the scan chains, which are stitched by location after them, and their scan enable is on the scan enable tree.
That adds one flop in about 58 to the chains, and they stay balanced within one flop.
In capture the spare flop loads its tied-low D, so its scan path is tested and the rest of its cell is not.
The spare gates, with tied inputs and open outputs, add faults that no pattern can test, which lowers a stuck-at figure taken over all cells and leaves that of the design's own logic as it was.
A used spare flop keeps its place in the chain: only its D input moves, and its Q gains the fix's loads beside the next flop's scan input.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change is an ECO on the routed database that moves pins between nets and nothing else (``flow/eco_metal.tcl``).
Its edits come as for release 1.1's ECO, from the changed netlist compared with the routed one, and ``flow/eco_spares.py`` maps every new cell onto the nearest free spare of its function, a drive strength that the mix lacks taking the spare of the same function.
The stage then takes the don't-touch mark off the spares it uses, routes every net that gained or lost a pin, and fails if any cell was added, removed, resized or moved.
It runs no repair, placement, decap or fill step, and no antenna repair, which would add diodes.
A new register takes a spare flop as it stands, on its clock, reset and chain place.
A fix into an SRAM input must enter ahead of the delay cell in front of the macro pin, which keeps the SRAM's hold, since the mix has one delay cell for every second cluster.
In release 2.1 (layout runs 61 to 64, which share one placement), 28 spares stand within 150 um of the register file's centre and 81 within 300 um, and 17 and 68 around the swap engine's, so the spares serve a fix of a register and about ten gates near one unit. A fix the size of release 1.1's, 130 cells, would draw them from further than 300 um.

Decap and clock cost
~~~~~~~~~~~~~~~~~~~~

The spares and their ties take rows that release 2.0 gave to decap cells.
Before detailed routing, layout run 64 placed 85,992 decap cells of 2.872 nF, against release 2.0's 87,582 cells of 2.927 nF in run 57, 2% less.
The tree builder gives each lone spare flop a branch of its own, so release 2.1's builder made 780 clock buffers and 409,790 um of clock wire where release 2.0's made 727 and 346,319 um.
The tree's latency is set by the whole placement, which the spares shift, and it came out later or earlier from run to run: in layout run 58, with clusters placed for 90% of the reach, the latest register stood 0.094 ns later than release 2.0's after the builder, and in runs 61 to 64 0.082 ns earlier (2.725 against 2.807 ns).
That placement left the statistics column's SRAMs 0.19 ns under the balance floor, out of reach of their leaf sizes, and 0.718 ns of skew with the SRAMs at sign-off's extraction in run 61, so release 2.1's clock stage puts clock buffers in front of such an SRAM's leaf, one at a time, until its pin is within 0.05 ns of the floor (in run 64, twelve buffers over eight SRAMs: two each for coef2, coef3, stat2 and stat3, one each for resid0, resid1, stat0 and stat1).
Its ring tree also stopped just inside its 0.3 ns match after the 0.6 ns delay cells, and came to 0.342 ns routed, so smaller delay cells then bring it within 0.15 ns of the line tree.
Hanging the spare flops on the nearest leaf of an ungated branch after the builder was tried and dropped in run 59: the nearest leaf that arrives near the mean stood up to 1,966 um from a spare flop, because most registers sit behind clock gates.
A subtree of their own under one buffer, tried on the clock stage alone, needed about as much clock wire (400 mm against 406 mm) and more hold cells (1.8% of the standard-cell area at that stage against 1.4% with the builder's branches).
