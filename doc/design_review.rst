Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by reviewers who had no part in it.
Each finding below came with a concrete failing case, and the plan now carries its fix.
A second reading of the plan later added the cases S1 to S6.
The last column names the test or run that covers each case. Every testbench run named there passed in sign-off run 5 (runs/signoff_run5.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SWAP_BLOCKS 4, subbands 61 and 62 are candidates and lose, 63 wins: both buffer rows hold the losers when 63's row passes, so its first beat leaves about 132 cycles after the block end
     - high
     - only marked subbands are taken, from the coefficient write-back; the mark arrives with the write-back, so subband 63 alone starts within 18 cycles
     - bench run swap_r1 (both parts, first beat at 18 cycles or less)
   * - R2
     - a ring read of a statistics row just after its subband passed waits about 21 ring cycles, never completes with input stopped, and a row read in eight words mixes frames
     - high
     - snapshot register: software writes the subband, the row is copied on its next pass, a valid bit is set
     - bench run ring (snapshot requested just after the pass, with input stopped, and all eight words against one sample)
   * - R3
     - a reset of one domain alone clears its request or acknowledge toggle, and the other side sees a new request or a finished one
     - high
     - each reset is synchronised into the other domain, both toggles are cleared while either reset is seen, a taken access completes, the ring answers not-ready during a line reset
     - bench runs reset_line and reset_ring
   * - R4
     - in shift mode the ring tree is about 2 ns shorter than the line tree, so ring port registers sit outside the port-register allowance of 1.2 ns
     - high
     - the clk_ring tree is built to clk_line's insertion delay within 0.3 ns
     - clock report on layout run 40 (ring and line trees' mean insertion 0.024 ns apart in shift at the slow corner) and the clocks check of sign-off run 5 in shift mode, both passed, in sign-off run 5
   * - R5
     - with macros blocking Metal1 to Metal4 a 56 um channel has about 240 tracks for 265 nets going one way
     - high
     - statistics and coefficient macros paired face to face so each channel end carries about 140 nets, wider channels, history written through bit masks, one 16-bit field to the residual memories
     - global route after placement, overflow per channel end: 19 tracks over the die in layout runs 33 and 40, at most 6 at one channel end in run 33 (runs/route_reserves.rst)
   * - R6
     - SRAM data-input hold of 1.0 ns (slow) and 0.41 ns (fast) is not covered by a 0.35 ns clock advance
     - high
     - keep the advance and plan one delay cell per data, mask and address net, booked under the macro cause of the hold budget
     - hold-fix table by cause (1.294% of cell area for the macro cause, layout run 40) and hold at every corner in sign-off run 5, both passed
   * - R7
     - with coef_ready low for three blocks, subbands that retrain or lose in the meantime are still sent later
     - medium
     - a loss or retrain clears the mark and drops an unstarted buffered row
     - bench run backpressure
   * - R8
     - the adaptation gate stops the coefficient memories' interface flops, so a swap in progress and memory clearing stall
     - medium
     - those flops and the slot counter stay outside the adaptation gate
     - bench run adapt_off (disable in mid-swap, and reset with adaptation disabled)
   * - S1
     - in a ring of three nodes the answer leaves the target with hop count 0, so the next node executes it again and overwrites read data
     - high
     - the target turns the opcode into a response, which every node forwards unchanged
     - bench run ring (response packets with hop count 0 pass unchanged and act on nothing)
   * - S2
     - the history position followed the frame counter, so BLOCK_FRAMES 4 or 12, or a resynchronisation, uses wrong samples
     - high
     - a separate 3-bit history pointer that advances once per frame and is never reloaded
     - bench run frames12 and the model's tests of the pointer
   * - S3
     - with adaptation off the shadow residual froze at an old value and could still win, and frozen results were written back
     - high
     - with adaptation off the FIR, error and row pipeline run, the old taps are written back unchanged, and only update registers are gated
     - bench run adapt_off
   * - S4
     - a loss or retrain of a subband whose row is partly sent drops the rest, breaking valid/ready and leaving a mixed filter in the canceller
     - high
     - a row is committed once its first beat is offered; cancels affect only marks and unstarted rows
     - bench run backpressure (random coef_ready, BLOCK_FRAMES 4)
   * - S5
     - asserting rst_ring_n clears the request synchroniser output and the edge-detect flop at unrelated times, so the register file can see a false request
     - high
     - the receiving domain blocks requests and realigns the toggles with a synchronously asserted copy of the other reset, the request is delayed one stage more than that copy, and payload flops are not reset
     - bench run reset_ring (RTL simulation shows the intended behaviour but cannot show the race itself, so the structure is also held by the crossing check of sign-off)
   * - S6
     - the position of the two guard bits in coef_data was not stated, so a canceller could read values four times too large
     - medium
     - the interface states 16 fractional bits, guard bits at the bottom, the canceller takes bits 17:2, and the block saturates
     - interface document, Coefficient port; bench checks sign extension of every beat

Release 1.1: swap hold
----------------------

The change that adds SWAP_HOLD was reviewed before its RTL was written, from the interface document and the change request alone, by a reviewer who had no part in either.
The reviewer worked the six cases of the change request through the text and found the items below.
Each fix is now in the interface document (Swaps, Swap hold, Registers and Conflicts), and the last column names what covers it.
The bench of release 1.1 is the patched copy's (eco/README.rst), and its runs are those of sign-off run 6 (runs/signoff_run6.rst).
The parts mark again and wrap of run swap_hold, and its exact write cycle, came after that run. They passed in release 1.1's release run, in the bench and at gate level (runs/release_1_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - the text did not say whether the row going out holds one of the two buffer places, or when a place frees, so the row taken after a clear and STATUS swap busy could not be predicted
     - high
     - a row holds its place from the cycle after it is taken until its last beat is first offered, the row going out counts, and a row goes straight to the port only when no row is held and no hold stands; STATUS bit 2 counts the row going out
     - bench run swap_hold, parts clear order and coef_ready low (rows taken, their order and sequence numbers, STATUS swap busy while one row waits)
   * - E2
     - a subband that wins again while its row waits under the hold could be dropped, sent twice or replaced, with different sequence numbers
     - high
     - a mark of a subband already marked leaves one mark; a mark of a subband whose row is held makes a new mark, so a second, newer row follows; every mark counts for the sequence number
     - bench run swap_hold, part mark again (case hold_again, also alone as ``+test=hold_again``: the two rows of one subband in the order taken, with their own data and sequence numbers, and one row for marks made again while marked)
   * - E3
     - "start" meant the offer cycle in one sentence and the cycle before in another, so a first beat in the cycle after a setting write was both allowed and barred, and a CTRL write that only changed ADAPT_EN could have released a row
     - medium
     - a row starts in the cycle before its first beat is offered; while SWAP_HOLD is 1 no row starts; a write that leaves SWAP_HOLD at 1 changes nothing at the port
     - bench run swap_hold, parts sweep (23 write timings around three row starts) and clear order (a CTRL write that keeps SWAP_HOLD at 1 starts nothing)
   * - E4
     - nothing bounded the first beat after a clear, and "back to back" between rows was not defined
     - medium
     - bounds after a clear: two cycles after the write cycle, the cycle after a going row's last beat is taken, or the later of 18 cycles after the block's last sample and two cycles after the write cycle; coef_valid stays high between two rows
     - bench run swap_hold, parts sweep (offered two cycles after the clear) and coef_ready low (clear inside a block-end hold, first beat within 18 cycles); the existing check that a buffered row follows without a gap
   * - E5
     - the write cycle cannot be seen at any port, so single-cycle rules could not be checked from the text
     - medium
     - the interface gives the window in which the write cycle lies, and tests judge against it
     - bench run swap_hold, which places the write cycle of every write from the phase of the two clocks and judges every set and clear against it exactly; a SWAP_HOLD one cycle late fails it (``make eco-fault-late``)
   * - E6
     - firmware cannot tell when a row that started before the hold has finished
     - low
     - the interface tells firmware to wait for ROWS_SENT, instead of a new status bit
     - bench run swap_hold, part coef_ready low (ROWS_SENT leaves out the waiting row)
   * - E7
     - the sequence number can wrap while rows wait under a long hold
     - low
     - the interface states the wrap
     - bench run swap_hold, part wrap (case hold_wrap, also alone as ``+test=hold_wrap``: 258 block ends under SWAP_HOLD, the held rows with the numbers they were taken with, and a new row with the same number as a row still held)

The reviewer also noted that the interface did not give TAPS as a number, and it now does.
Of the cases that came out clean, a set while a row goes out, a line reset and a ring reset while SWAP_HOLD is set, STATUS swap busy and ROWS_SENT, swap_last and SWAP_HOLD at 0 throughout are checked in run swap_hold or in every run. A CTRL write during memory clearing and in test mode are checked only as in release 1.0, without SWAP_HOLD.

Hear-Net B: floorplan and clock plan
------------------------------------

The plan's section on Hear-Net B was reviewed before B's clock tree was built, from the requirements and that section alone, against B's budgets: insertion, skew, hold cells, congestion at the channel ends and IR drop on the new grid.
Each finding names the failing case, the change that the plan or the flow took from it, and the run that answers it.
The plan's arithmetic was corrected where the finding showed an error (B1, B14).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Change
     - Answered by
   * - B1
     - the plan added run 40's register spread (0.253 ns) to its mean SRAM advance (0.33 ns) and called it the 0.557 ns skew, which does not add up, and its own split of 0.25 to 0.30 ns of advance and 0.20 ns of spread leaves nothing of 0.50 ns
     - high
     - the plan splits the skew into the latest register after the registers' mean and that mean after the earliest SRAM (0.253 and 0.304 ns in sign-off run 5), and the clock stage is judged on both
     - layout run 48 and its hold ECO, run 50 (runs/b_route.rst, Clock tree): 0.596 ns with the SRAMs, the latest register 0.217 ns after the registers' mean and the earliest clock pin a register 0.378 ns before it; B's 0.50 ns target is missed, the specification's 0.6 ns is met; layout run 55 (runs/b_clock_balance.rst) evens the registers out after the tree builder and gives 0.542 ns, and run 57, with the trunk rule, 0.523 ns in release 2.0's release run, the earliest clock pin now u_hist1's SRAM (2.335 ns) and the earliest register 2.373 ns, so B's 0.50 ns target stays missed; at sign-off's own extraction the same layout gives 0.562 ns (release 2.0's second release run, runs/release_2_0_close.rst), listed as a miss in signoff/pending
   * - B2
     - a SRAM leaf hung from the channel root is two buffers ahead of its registers' leaves, but the subtree's short hops make that about one level of delay, 0.12 to 0.18 ns, not the two levels the plan counted
     - medium
     - the plan gives the structural advance as run 45's estimate measured it (0.186 ns)
     - layout runs 46 and 47 at the clock stage (0.215 and 0.208 ns) and run 48 routed (0.21 ns mean, 0.11 to 0.30 ns by SRAM)
   * - B3
     - the hold budget of 1.5% by cause (1.0 point for the SRAM inputs) leaves no room, because release 1.0's delay cells in front of the SRAM inputs alone took 0.99 points
     - high
     - the SRAM-input delay cells stay one for each net, and repair behind them is what must go
     - layout runs 47 to 50: hold cells 2.27% after routing in run 47 and 2.288% in run 50 (make hold-table), of which 1.62 points serve the SRAM inputs; the 1.5% target and the 2% limit are both missed; layout runs 54 to 57 (runs/b_clock_balance.rst): 1.783% in run 57 (release 2.0's release run) with a 0.05 ns hold margin in the route stage and the hold ECO behind it, 1.547 points at the SRAM inputs, so the 2% limit is met and the 1.5% target missed
   * - B4
     - coef2_coef3 sends 383 nets out of its east end in run 44, which at run 40's 3.5 nets per um needs about 29 rows, not 22
     - medium
     - the channel keeps 22 rows, and its east end is judged at global and detailed route
     - layout run 45 (43 tracks of overflow at the channel's east end at global route) and run 48 (detailed routing ends with no violation); the route stage's global route of runs 47 and 48 overflowed by 1,290 tracks, not located
   * - B5
     - the channel widths assume each pair sends its nets out of both ends, while in B both macros of a pair serve one unit whose logic stands on one side
     - medium
     - the plan counts the nets at each end from the placed cells (run 44: 383 east of coef2_coef3's middle, 291 for coef0_coef1)
     - layout runs 44 and 45 (Hear-Net B floorplan candidates at placement, Run 44 and Run 45)
   * - B6
     - the strip of 238 um between the history and coefficient columns carries the window bus and the multiplier bank's wiring and may overflow
     - medium
     - none in the plan; judged at global route
     - layout run 44 (55 tracks of overflow in the strip) and run 45 (Hear-Net B floorplan candidates at placement)
   * - B7
     - the plan builds clk_line's tree anew and says nothing of clk_ring's 0.3 ns insertion match to clk_line in shift
     - high
     - B keeps release 1.0's match of clk_ring to clk_line with delay cells at clk_ring's root
     - layout runs 47 and 48: four delay cells at the ring tree's root; clk_ring's mean 0.158 ns from clk_line's in func and the ring tree 0.166 ns from the line tree in shift (make clock-report)
   * - B8
     - the statistics clock gates stand in the channels, so one subtree root for each channel does not hold: each gated net needs a subtree of its own
     - medium
     - the channel clock script builds one subtree for each clock net that reaches a channel, gated nets included
     - layout run 47: 20 channel roots in 8 channels, and 21 clock gates with over 64 loads each drive a buffer tree of their own outside the channels
   * - B9
     - the plan does not say how the tree builder treats a channel root, as one sink with a latency or as a pin to balance
     - medium
     - the builder sees each channel root as one sink, and the clock report measures the result at the registers
     - clock estimates on run 45 and runs 46 and 47: kept with dont_touch the subtrees delayed the whole tree by 0.2 to 0.3 ns, so the builder works below them and its buffers are joined back to their channel in three passes
   * - B10
     - the 2.85 ns insertion target is set without a derivation from B's trunk length
     - medium
     - the plan derives the tree stage's goal from run 40's change between the tree stage and sign-off's extraction (0.14 ns)
     - layout run 48: the routed tree read 2.894 ns at sign-off's extraction against 2.856 ns at the clock stage (0.038 ns, not 0.14 ns); B's 2.85 ns target is missed, the specification's 3.0 ns is met
   * - B11
     - long trunk nets of sg13g2_buf_16 may eat the 15% slew margin at the far end
     - medium
     - the trunk gets double width and spacing, and the margin is measured at sign-off's extraction
     - layout run 48 (make electrical-margin): 15.7% of the slew and 17.2% of the load limit in hand at the worst pins, which are SRAM inputs behind hold cells and a register input, not trunk nets
   * - B12
     - decap placed before detailed routing is lost or breaks M1.b where a later ECO places cells
     - medium
     - decap goes in before detailed routing, after the last placement change, and DRC at sign-off judges M1.b
     - layout run 48 (the router started with 660 violations beside the decap cells and ended with none) and run 50 (the ECO removes every decap beside a new cell); sign-off run 7's DRC, with the kit's extra rules, found nothing on run 50
   * - B13
     - the drop estimate only scales release 1.0's power by area and does not see B's denser shadow logic under the coefficient column
     - low
     - the estimate stays a floorplan figure, and sign-off's IR check with the workload's activity is the answer
     - sign-off run 7 on layout run 50: 1.106% on VDD and 1.133% on VSS with the workload's activity, against the estimate's 0.94% and 0.97% on run 45's placement
   * - B14
     - arithmetic errors in the plan: the skew sum of B1 and the advance counted in levels
     - low
     - corrected in the plan
     - the plan's section Hear-Net B floorplan and clock plan, Clock tree
   * - B15
     - the pins move to new edges, so the port budgets' paths to the first and last registers lengthen
     - medium
     - the pins stand beside the units they serve (subband input west by capture, coefficient port east by the swap engine)
     - sign-off run 7 on layout run 50: every port budget met (constrained, 19 of 19) and setup +0.109 ns at the slow corner
   * - B16
     - scan is not planned for three columns: chains stitched by location may cross channels and become unbalanced
     - medium
     - release 1.0's stitching by location, eight chains balanced within 10%
     - layout runs 48 and 50: 8 chains of 1,223 or 1,224 flops with lockup latches (make b-check-floorplan), shifted through in make scan-check
   * - B17
     - the history column at 17.76 um from the core edge leaves a thin strip of rows west of it that no tap or route can use
     - low
     - the slivers between a column and its core edge are hard placement blockages
     - layout run 45's floorplan check (``make b-check-floorplan``)
   * - B18
     - B's tighter targets (2.85 ns, 0.50 ns, 1.5%) are not in the locked limits, so sign-off does not judge them
     - low
     - they are project targets, judged by the clock report and the hold table on B's database, and the specification's limits stay the bars
     - the clock report and the hold table on layout run 50 (``make b-checks``), which fail B's targets while sign-off run 8 gave SIGNOFF PASS

Release 2.1: spare cells
------------------------

The plan's section on spare cells was reviewed before release 2.1 was signed off, from that section, the clock and scan sections it leans on and the interface document, by reviewers who had no part in it.
They hunted failures at the spares' use, each a concrete failing case.
The last column names the run that answers each case, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Change
     - Answered by
   * - F1
     - a fix in the ring node that needs state finds no spare flop on clk_ring, and a clock-corner spare on clk_line would need a crossing, a tree leaf with room and a lockup latch
     - high
     - two spare flops beside the ring node on the ring tree's root and the ring reset, in the ring part of chain 0
     - layout run 64, release 2.1 (``make spares-check`` traces both to the ring's clock mux and reset); no ring fix was rehearsed
   * - F2
     - a fix the size of release 1.1's (130 cells) finds only some 40 to 80 spares within reach of the swap engine, since the clusters follow register density
     - high
     - the plan states the size the spares serve, a register and about ten gates
     - not answered by a run: no fix of that size was rehearsed, and the clusters were not made denser beside the control units
   * - F3
     - without a defined flow, a repair, hold, decap, placement or fill step after the edits changes the base layers
     - medium
     - the metal-only stage only moves pins and routes, and fails if any cell was added, removed, resized or moved
     - the rehearsal's layout stage, which compares every cell's master, place and orientation and found none changed, and the rehearsal's sign-off on layout run 65 with [frozen] base_layers: 0 changes, 0 cells added, removed, resized or moved (runs/release_2_1.rst)
   * - F4
     - the rehearsal's "row waiting" term comes from the swap engine at the east edge and the flag sits in the register file in the southwest, so one net runs about 2.5 mm from a spare gate of drive 1
     - high
     - the rehearsal's mapping and its timing on sign-off's extraction
     - the rehearsal (runs/release_2_1.rst): five spare buffers as repeaters; setup into the flag 0.83 ns at our own extraction and 0.387 ns at sign-off's (layout run 65, ``make r21-flag-timing``), and its sign-off passed
   * - F5
     - a fix into an SRAM input behind the channel's delay cell loses the SRAM's hold, and one in front of it has about 0.7 ns of setup room
     - medium
     - the plan asks a fix into an SRAM input to enter ahead of the delay cell
     - not answered by a run
   * - F6
     - a spare flop is clocked with the ungated registers, and an early gated register driving it through one gate can miss hold at the fast corner
     - medium
     - none beyond the delay cell in every second cluster
     - the rehearsal: 0.45 ns of hold into the flag at our extraction and 0.417 ns at sign-off's fast corner (layout run 65, ``make r21-flag-timing``); the general case is not answered
   * - F7
     - the spare check followed clock gates, so a spare flop behind one passed, and it did not see a scan input without a driver
     - medium
     - the check stops at a clock gate and asks for a driver on the scan input; a second check (``make driven-check``) asks every cell input of release 2.1 and of the rehearsal to lie on a net with exactly one driver
     - ``make spares-check-bad`` and layout run 64; ``make driven-check`` on layout run 65 and on the rehearsal built on it, 209,890 cell inputs each, none floating, no net without a driver and none with two, and ``make driven-check-bad``, which fails on one of each (runs/release_2_1.rst)
   * - F8
     - antenna repair would insert diodes, which a metal-only change cannot
     - medium
     - the metal-only stage runs no antenna repair
     - the rehearsal's route found no antenna violation, and sign-off's antenna check passed on it (layout run 65)
   * - F9
     - unused spare flops are registers that the equivalence check cannot match, a used one carries a spare's name, and a register with reset value 1 has no spare
     - low
     - the plan gives the inverter pair for a reset value of 1
     - sign-off's equivalence checks on release 2.1 (layout runs 61, 64 and 65) passed with the unused spares, and the rehearsal's passed with a used one (layout run 65)
   * - F10
     - 169 spare flops clocked every cycle, with their clock wire, cost power that no record states
     - low
     - release 2.1's record sets its power beside release 2.0's
     - sign-off of layout runs 64 and 65: 212.187 and 212.188 mW against release 2.0's 208.895 mW (runs/release_2_1.rst)
   * - F11
     - a tap on a net that already has eight loads breaks the fanout limit, and a new crossing needs two flops side by side where a cluster has one
     - low
     - none
     - the rehearsal's taps only: ten existing nets gained one or two loads and end with at most eight (u_swap.slot_valid[0] and [1]; ``make r21-net-changes`` on layout run 65), and sign-off's electrical check, fanout included, passed on it; a crossing fix was not rehearsed, and each cluster on clk_line holds one spare flop
