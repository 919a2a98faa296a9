Hear-Net interface
==================

Hear-Net sits between the filter bank, the echo canceller and the node's register ring.
It takes one subband sample at a time from the filter bank, adapts a shadow filter per subband, and sends a subband's coefficients to the canceller when the shadow has beaten the active filter for long enough.
This document gives everything that can be seen at the ports and through the registers, in enough detail to verify the block from it.
The arithmetic behind the figures is in the plan (Arithmetic section).

Clocks, resets and ports
------------------------

Every port except the ring and test ports belongs to clk_line.
The ring ports belong to clk_ring, which is asynchronous to clk_line.
All inputs are sampled, and all outputs change, on the rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk_line
     - in
     - 1
     -
     - 153.6 MHz sample clock
   * - clk_ring
     - in
     - 1
     -
     - 25 MHz register-ring clock
   * - clk_scan
     - in
     - 1
     -
     - 25 MHz test clock, used only with test_mode high
   * - rst_line_n
     - in
     - 1
     - async
     - clk_line domain reset, asserted low
   * - rst_ring_n
     - in
     - 1
     - async
     - clk_ring domain reset, asserted low
   * - sb_valid
     - in
     - 1
     - clk_line
     - a sample is present this cycle
   * - sb_block_start
     - in
     - 1
     - clk_line
     - the sample is subband 0 of the first frame of a block
   * - sb_index
     - in
     - 6
     - clk_line
     - subband of the sample
   * - sb_data
     - in
     - 72
     - clk_line
     - {ref_i, ref_q, rx_i, rx_q, res_i, res_q}, 12 bits each, two's complement, ref_i in bits 71:60
   * - coef_valid
     - out
     - 1
     - clk_line
     - a coefficient beat is offered
   * - coef_ready
     - in
     - 1
     - clk_line
     - the canceller takes the beat
   * - coef_addr
     - out
     - 9
     - clk_line
     - {subband, tap}
   * - coef_data
     - out
     - 64
     - clk_line
     - {I, Q} of one tap, each the stored 18-bit value sign-extended to 32 bits
   * - coef_cmd
     - out
     - 16
     - clk_line
     - beat kind, flags and swap sequence number
   * - ring_in_data, ring_in_frame
     - in
     - 8, 1
     - clk_ring
     - ring input, frame high on a packet's first byte
   * - ring_out_data, ring_out_frame
     - out
     - 8, 1
     - clk_ring
     - ring output
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, low in functional use
   * - test_mode
     - in
     - 1
     -
     - selects clk_scan for both trees and bypasses the reset synchronisers, low in functional use
   * - scan_in, scan_out
     - in, out
     - 8
     - clk_scan
     - eight scan chains

Each reset is asserted asynchronously and released synchronously to its own clock through a two-stage synchroniser.
In functional use test_mode and scan_en are tied low, and scan_out carries no function.

Subband input
-------------

The filter bank sends 64 subbands in order 0 to 63, one sample at most every two cycles.
A frame is one sample of every subband and takes 128 cycles at full rate.
A block is BLOCK_FRAMES frames (register BLOCK_FRAMES, 4 to 64).
The first sample of a block is subband 0 with sb_block_start high.
Gaps of any length between samples are allowed.

Hear-Net keeps an expected subband and a frame count, and is either locked or unlocked.
After reset and memory clearing it is unlocked.
The rules below are applied to every cycle with sb_valid high, in this order.

1. Overrun. A sample that arrives in the cycle right after another cycle with sb_valid high (a cycle in which sb_valid is ignored does not count) is an overrun, locked or not. It is dropped and counted in OVERRUNS, and the expected subband does not move. Lock is kept.
2. Unlocked. A sample with sb_block_start high and sb_index 0 locks the input and is accepted as the first sample of a block, provided it arrives 32 cycles or more after the last accepted sample. Any other sample is ignored and not counted. The 32-cycle guard lets every earlier sample be written back before its subband can be read again.
3. Locked, expected sample. A sample is accepted when sb_index equals the expected subband and sb_block_start is high exactly when the sample is subband 0 of the block's first frame.
4. Locked, anything else. A sample with another index, a block start in the wrong place, or a missing block start is dropped and counted in INPUT_ERRORS, and the input becomes unlocked. The next block start locks it again.

Each accepted sample advances the expected subband.
After subband 63 the frame count advances, and after the block's last frame a block start is expected.
The block length is the value of BLOCK_FRAMES at the block's first sample, so a write to BLOCK_FRAMES takes effect at the next block start.
A sample with sb_block_start high and sb_index 0 that arrives while a block start is expected is always accepted, even if its block has just been resynchronised.

A dropped sample is not processed.
Its subband's history keeps the sample that was eight frames old in the position it would have written, its coefficients and statistics stay as they were for that frame, and, if it was the subband's last sample of a block, its decision is skipped for that block.

Example: BLOCK_FRAMES is 4 and the input is locked in frame 2 at subband 17.
The filter bank sends subband 19. That sample is dropped, INPUT_ERRORS goes up by one, and the input is unlocked.
Samples 20 to 63 and the whole of frame 3 are ignored.
The next subband 0 with sb_block_start high locks the input, and a new block starts there.

Coefficient port
----------------

A beat is offered with coef_valid high and is taken in a cycle where coef_valid and coef_ready are both high.
coef_valid never waits for coef_ready: a beat is offered as soon as its row may start, whatever coef_ready is.
Once offered, a beat holds coef_addr, coef_data and coef_cmd until it is taken.
coef_valid falls only after a beat is taken with no further beat to offer.
The canceller may hold coef_ready low for any time.

A subband's coefficient row goes out as TAPS beats in tap order 0 to TAPS-1, back to back when coef_ready allows.
TAPS is 8 in the released block. A build with TAPS 4 exists for testing only.
Once the first beat of a row is offered, every beat of that row is sent, whatever happens to the subband's decisions later.
Rows of different subbands never interleave.

.. list-table:: coef_cmd
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 3:0
     - kind
     - 1 for a coefficient beat; other codes are not used
   * - 4
     - row_first
     - 1 on tap 0 of a row
   * - 5
     - row_last
     - 1 on tap TAPS-1 of a row
   * - 6
     - swap_last
     - 1 on the last beat of a row when no other row is buffered or marked in the cycle before that beat is first offered
   * - 7
     - reserved
     - 0
   * - 15:8
     - sequence
     - swap sequence number (see below)

coef_addr is {subband, tap}, with the subband in bits 8:3.
coef_data carries the real part (I) in bits 63:32 and the imaginary part (Q) in bits 31:0.
Each part is the stored 18-bit coefficient sign-extended to 32 bits.
The stored value has 16 fractional bits, so it covers -2.0 to just under 2.0.
The two lowest bits are guard bits that hold the slow part of the adaptation.
The canceller uses bits 17:2 of each part, a 16-bit value with 14 fractional bits, and simply drops the guard bits (truncation towards minus infinity).
No saturation is needed at the canceller, because the block saturates every stored coefficient to 18 bits.
For example, a stored value of 0x04000 (0.25) gives the canceller 0x1000, which is also 0.25 with 14 fractional bits.

Swaps
-----

At a subband's last sample of a block the block makes a decision for that subband (plan, Decision).
A decision can mark the subband for a swap, or cancel it.
A decision acts in the 14th cycle after its sample was on the port (the 15th when the sample waits for its slot phase), two cycles before that sample's write-back. A row that a cancel drops still holds its place in that cycle.
A marked subband's row is taken in the cycle in which the row written back after that same sample arrives, if the two-row buffer has a free place.
Otherwise the subband stays marked and its row is taken after its next processed sample with a free place, which is usually a frame later.
The row sent is therefore always the subband's current coefficients at the time it is taken.

The buffer has two places, and the row going out is one of them.
A row holds its place from the cycle after it is taken until the cycle before its last beat is first offered, so at most two rows are held at any time.
A row taken while no other row is held and no hold stands goes straight to the port: its first beat is offered in the cycle after it is taken.

A decision that marks a subband that is already marked leaves the one mark.
A decision that marks a subband whose row is held, buffered or going out, makes a new mark, so a second row of that subband is taken later from a newer write-back.
Every mark counts for the sequence number as below.

A cancel (a loss or a retrain) clears the subband's mark and drops its buffered rows whose first beat has not been offered.
A row whose first beat has been offered is always completed.

A row starts in the cycle before its first beat is offered.
The block-end hold stands from the second cycle after the first sample of a block's last frame is on the port through the second cycle after that frame's subband 63 is, each one cycle later when that sample waits for its slot phase. No row starts while it stands. A sample that unlocks the input ends it: rows may start from the second cycle after that sample is on the port. A held row starts in the first cycle in which no hold stands and no row is going out.
A row already started continues.
With coef_ready high and no earlier row buffered or still going out, the first beat after a block end is offered at most 18 cycles after the cycle in which the block's last sample was on the port.
When a row is held and may start while another row is going out, its first beat is offered in the cycle after the other row's last beat is taken, so coef_valid stays high between the two rows.

The sequence number counts the block ends at which one or more subbands were marked.
It goes up by one, modulo 256, at the first mark of each block end. Rows taken for earlier samples carry the old number, and the marked subband's row and all later rows carry the new one.
Every row carries the sequence number current when it was taken into the buffer.
The first swap after reset has sequence number 1.

When a block ends while an earlier swap is still going out, the new marks join the remaining ones, and the rows go out in the order in which they are taken.
With coef_ready low across several block ends, marks keep collecting, a loss or retrain cancels as above, and the two held rows wait.

Swap hold (from release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, CTRL bit 1 (SWAP_HOLD) lets the canceller's firmware stop coefficient swaps while it recalibrates, without losing decisions.
Release 1.0 has no such bit: there CTRL bit 1 reads 0 and ignores writes, and ID tells the two releases apart.

A write to CTRL is carried out in one clk_line cycle, the write cycle, and the new SWAP_HOLD value holds from the cycle after it.
No port shows the write cycle.
For a write answered with status 0x00 it lies after the clk_ring edge that samples the request's last byte and before the edge on which the response's status byte leaves ring_out, and tests judge the rules below against that window.

While SWAP_HOLD is 1, no row starts.
After a write that changes SWAP_HOLD from 0 to 1, a first beat can therefore be offered at the latest in the cycle after the write cycle, and that row is completed.
A write that leaves SWAP_HOLD at 1, for example one that only changes ADAPT_EN, changes nothing at the port.
Everything else goes on as under the block-end hold:

* Decisions are made, and marks collect.
* Rows are taken from the coefficient write-back while a place is free, each with the sequence number current when it is taken. No row goes straight to the port.
* A loss or retrain clears the subband's mark and drops its buffered rows, none of which has started.
* A row that started before SWAP_HOLD took hold is completed, beat by beat as coef_ready allows, whatever happens to its subband's decisions.
* STATUS bit 2 (swap busy) stays 1 while a row is held or a subband is marked, and ROWS_SENT counts only rows completed at the port.
* The input, the adaptation and the counters are not affected, and the block still takes one sample every two cycles.

A row that started before the hold can still be going out after the write's response, for as long as coef_ready stays low.
Firmware that needs a quiet port sees that row end when ROWS_SENT goes up.

When SWAP_HOLD is cleared, rows may start again from the cycle after the write cycle.
With coef_ready high, a row held, no row going out and no block-end hold standing, the first held row's first beat is offered two cycles after the write cycle.
With a row going out, it is offered in the cycle after that row's last beat is taken.
With the block-end hold standing, it is offered at most 18 cycles after the block's last sample or two cycles after the write cycle, whichever is later.
The held rows go out in the order in which they were taken, each with the sequence number it was taken with.
Marks whose rows were not taken because the buffer was full stay marked, and their rows are taken as above, after the subband's next processed sample with a free place, with the sequence number current then.
swap_last keeps its meaning: it is 0 on the last beat of a row while another row is held or a subband marked.

The sequence number keeps counting while SWAP_HOLD is 1, so after 256 block ends with marks a new row can carry the same number as an older row still buffered.

The 18-cycle bound on the first beat after a block end holds when SWAP_HOLD is 0 from the cycle of the block's last sample until the row starts.
With SWAP_HOLD at 0 throughout, the block behaves as release 1.0, with the same throughput and the same swap latency.

SWAP_HOLD takes its reset value 0 with the other registers: while rst_line_n is low and during memory clearing, marks, held rows and the row being sent are cleared as under Resets, and swaps start again with SWAP_HOLD at 0 after it.
A ring reset does not change SWAP_HOLD.
Since ADAPT_EN shares the register, a write to CTRL sets both bits, so firmware that changes one keeps the other's value.

Hold-wait flag (metal-only rehearsal, not a release)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes a change that is made only to rehearse a metal-only ECO on release 2.1's routed database.
It belongs to no release: every release reads STATUS bit 3 as 0, and the rehearsal reads ID as 0x484E0003.
The rehearsal's layout is kept to show that release 2.1's spare cells can carry a late fix.

STATUS bit 3 (HOLD_WAITED) tells the canceller's firmware, once it has recalibrated, whether swap hold held back a row since its last write to CTRL.

* The flag is set in the cycle after any clk_line cycle in which SWAP_HOLD is 1 and the buffer holds a row that has not started. A row counts from the cycle after it is taken, as it holds its place (Swaps), and a row that is going out does not count.
* A write to CTRL clears it in its write cycle (Swap hold). If SWAP_HOLD is 1 after the write and a row still waits, the flag is set again from the second cycle after the write cycle. A read that follows the write over the ring therefore finds it set again.
* It then stays 1 until the next write to CTRL, even when the waiting row is dropped by a loss or retrain. The write that clears SWAP_HOLD therefore clears the flag too.
* With SWAP_HOLD at 0 throughout, the flag stays 0, and the block behaves as release 1.1.
* It takes its reset value 0 with the other registers, and a ring reset does not change it.

Firmware reads STATUS before it writes CTRL to clear SWAP_HOLD. If HOLD_WAITED is 1, rows were held back, and the canceller may still be using coefficients older than the hold.

Register ring
-------------

Each node of the ring receives packets on ring_in and sends packets on ring_out.
A packet is nine bytes on consecutive clk_ring cycles, with ring_in_frame high on the first byte only.
Between packets ring_in_frame is low and ring_in_data is ignored.
Packets must be separated by at least one idle cycle.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Field
     - Use
   * - 0
     - hop
     - number of nodes still to pass before the target
   * - 1
     - opcode
     - 0x01 read request, 0x02 write request, 0x81 read response, 0x82 write response, 0x83 error response
   * - 2
     - status
     - 0 in a request; set by the target in a response
   * - 3, 4
     - address
     - 16-bit register address, most significant byte first
   * - 5 to 8
     - data
     - 32-bit data, most significant byte first

Every packet leaves the node exactly 16 clk_ring cycles after it arrived, byte for byte, with ring_out_frame on its first byte.
Only these changes are made on the way through:

* A request (opcode 0x01 or 0x02) with a hop count other than 0 is forwarded with the hop count decreased by one.
* A request with hop count 0 is executed by this node. It leaves with the opcode changed to its response (0x81 or 0x82), the status filled in, and, for a read, the data replaced by the register value. A write response keeps the written data.
* Any opcode that is neither a request nor a response, with hop count 0, leaves as opcode 0x83 with status 0x03. With another hop count it is forwarded with the hop count decreased by one.
* A response (opcode 0x81, 0x82 or 0x83) is forwarded unchanged. Only one node on the ring can therefore act on a packet.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - not ready: the clk_line side is in reset or clearing its memories; nothing was done
   * - 0x02
     - bad address: no register there, or a write to a read-only register; nothing was done
   * - 0x03
     - bad opcode
   * - 0x04
     - busy: the previous access of this node had not finished, and nothing was done; or the clk_line side had not answered when the status byte had to leave, in which case the access may still complete

A request is carried across to clk_line when its last byte has arrived, and the answer is back well before the response's status byte leaves.
A node serves one access at a time.
A packet spacing of one idle cycle always leaves enough time, so busy is only seen if clk_line is much slower than specified.
Read data is replaced only when the status is 0x00.
A request is answered 0x01 when it would be carried out before memory clearing has ended (Resets). The clk_line side reports itself up to the ring node 64 clk_line cycles after its reset ends, so even a very short line reset is seen by the ring.
ring_out_data is 0 between packets.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4.
Unused bits read 0 and ignore writes.
All registers are in the clk_line domain and take their reset values while rst_line_n is low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x484E0001 in release 1.0, 0x484E0002 from release 1.1, 0x484E0003 in the metal-only rehearsal
     - block identifier and version
   * - 0x0004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 ADAPT_EN: shadow coefficients adapt; bit 1 SWAP_HOLD (from release 1.1): no new row starts at the coefficient port (Swaps, Swap hold)
   * - 0x0008
     - BLOCK_FRAMES
     - RW
     - 16
     - bits 6:0, frames per block; bits 6:0 of the written value are clamped, so a value below 4 stores 4 and a value above 64 stores 64
   * - 0x000C
     - DECIDE
     - RW
     - 0x00C00242
     - bits 3:0 MARGIN (2), 7:4 SWAP_BLOCKS (4, 0 acts as 1), 9:8 JUMP_SHIFT (2), 25:16 CORR_THRESH (192)
   * - 0x0010
     - STEP
     - RW
     - 0x00000061
     - bits 3:0 STEP_FAST (1), 7:4 STEP_SLOW (6)
   * - 0x0014
     - STATUS
     - RO
     - 0
     - bit 0 ready (memory clearing done), bit 1 locked, bit 2 swap busy (a row held in the buffer, including one going out, or a subband marked); bit 3 HOLD_WAITED, in the metal-only rehearsal only (Hold-wait flag)
   * - 0x0018
     - SAMPLES
     - RO
     - 0
     - accepted samples, wraps at 2^32
   * - 0x001C
     - INPUT_ERRORS
     - RO
     - 0
     - bits 15:0, samples dropped for index or block start, holds at 0xFFFF
   * - 0x0020
     - OVERRUNS
     - RO
     - 0
     - bits 15:0, samples dropped as overruns, holds at 0xFFFF
   * - 0x0024
     - ROWS_SENT
     - RO
     - 0
     - bits 15:0, coefficient rows completed at the port, holds at 0xFFFF
   * - 0x0028
     - RETRAINS
     - RO
     - 0
     - bits 15:0, retrain decisions, holds at 0xFFFF
   * - 0x0040
     - SNAP_CTRL
     - RW
     - 0
     - bits 5:0 subband; bit 31 valid (read-only)
   * - 0x0060 to 0x007C
     - SNAP_DATA0 to SNAP_DATA7
     - RO
     - 0
     - statistics row of the snapshot, SNAP_DATAi holding row bits 32i+31 to 32i

The decision registers (DECIDE and STEP) are copied at each block's first accepted sample, and every decision of that block uses the copy.
A write at a block end therefore takes effect one block later, whichever way the write and the block end meet.
ADAPT_EN takes effect from the next sample that reaches the update, so a write in mid-frame can leave part of that frame adapted.
Every register write has a write cycle, as for CTRL (Swap hold). A sample takes ADAPT_EN, and a block's first sample takes DECIDE and STEP, as they stand in the second cycle after it is on the port (the third when it waits for its slot phase). A block takes BLOCK_FRAMES as it stands in the cycle after its first sample is on the port.

Statistics snapshot
~~~~~~~~~~~~~~~~~~~

A statistics row can only be read while its subband passes.
A write to SNAP_CTRL stores the subband and clears the valid bit.
When the subband's next sample is processed, the row read for it is copied into SNAP_DATA0 to SNAP_DATA7, and then the valid bit is set.
That is the first sample of the subband on the port from the fifth cycle before the write cycle on (the sixth when it waits for its slot phase).
The snapshot therefore holds the subband's statistics as they stood after its previous processed sample.
All eight words therefore come from the same sample.
While the input is stopped the valid bit stays low, and all other registers still answer.
A new write to SNAP_CTRL while a snapshot is waiting replaces the request.
The snapshot and a swap capture of the same subband in the same pass both take place, since they use different rows.
The statistics row layout is given in the plan (Statistics).

Resets
------

The two domains can be reset alone, and each reset is also seen by the other domain through a synchroniser.

While rst_line_n is low, and during the 256 cycles of memory clearing after it is released:

* sb_valid is ignored, coef_valid is low, and the registers hold their reset values.
* Pending marks, buffered rows and counters are cleared. A row being sent is abandoned without its remaining beats.
* A ring request for this node is answered with status 0x01 (not ready). Forwarding of other packets goes on.
* After clearing, STATUS.ready is set and the input waits, unlocked, for a block start.

Memory clearing ends with the 258th rising edge of clk_line at which rst_line_n is high. From that edge STATUS.ready is 1 and samples meet the input rules.

An access that the clk_line side has already taken when rst_line_n falls completes normally if it was taken before the reset reaches the registers; otherwise it is lost and answered with status 0x01.
Either way the register file is then reset, so the result of a write in that window does not survive.

While rst_ring_n is low:

* ring_out_frame is low, ring_out_data is 0, and ring input is ignored.
* Packets inside the node are lost.
* The clk_line side keeps all registers and the processing goes on.
* An access that the clk_line side has already taken completes there (a write is done), and its response is lost with the packet.

With test_mode high both domains run on clk_scan, so once the line side is up a request for this node leaves with status 0x04, although a write still completes.
The reset synchronisers are bypassed then, and a byte sampled in the last cycle with rst_ring_n low may still enter the node.

Neither reset makes the other side see a new request or a finished one.
A register access that arrives in the first ring cycle after rst_ring_n is released, while rst_line_n stays high, is served normally.
A sample that arrives in the first cycle after memory clearing ends is handled by the input rules above, and it is accepted only if it is a block start.
A ring access that arrives in the first cycle after the clk_line side is ready is served normally.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - swap capture and statistics snapshot of one subband in one pass
     - both happen
   * - ring write to DECIDE or STEP at the block end that uses them
     - the decisions of that block use the copy made at its first sample; the new value applies from the next block
   * - ring write to BLOCK_FRAMES during a block
     - applies from the next block start
   * - a block ends while a swap drains
     - new marks join the remaining ones; rows go out in the order they are taken
   * - coef_ready low across block ends
     - marks collect, losses and retrains cancel rows not yet started, the two buffered rows wait
   * - retrain and swap mark at the same block end
     - retrain wins: no mark, the subband's existing mark and unstarted row are cancelled
   * - loss or retrain of a subband whose row is partly sent
     - the row is completed; only marks and unstarted rows are cancelled
   * - rst_line_n or rst_ring_n during a ring access
     - as described under Resets
   * - two ring requests to this node within one access
     - the second is answered busy
   * - SWAP_HOLD set by a write carried out in the cycle in which a row would start (from release 1.1)
     - the row starts: its first beat is offered in the cycle after the write cycle, and it is completed; no further row starts while SWAP_HOLD is 1
   * - SWAP_HOLD set while a row is going out (from release 1.1)
     - the row is completed; the next buffered row waits
   * - SWAP_HOLD cleared while two rows are buffered and further subbands are marked (from release 1.1)
     - the two rows go out in the order taken, back to back as coef_ready allows, with the sequence numbers they were taken with; the other marks' rows are taken after their subbands' next processed samples with room, with the sequence number current then
   * - SWAP_HOLD set with coef_ready low across block ends (from release 1.1)
     - as for coef_ready low alone: marks collect, losses and retrains cancel marks and rows not yet started, the two buffered rows wait; a beat already offered waits for coef_ready and its row is completed; after clearing, rows start only when both holds allow
   * - a write to SWAP_HOLD carried out in the cycle of a block's last sample, or during the block-end hold (from release 1.1)
     - each hold applies on its own, and a row starts only in a cycle where neither stands; the 18-cycle bound applies only if SWAP_HOLD is 0 from the block's last sample until the first beat
   * - rst_line_n while SWAP_HOLD is 1 (from release 1.1)
     - as under Resets: SWAP_HOLD, marks, buffered rows and the row being sent are cleared, and after memory clearing swaps start with SWAP_HOLD at 0
