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
