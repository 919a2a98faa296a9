Integration notes
=================

Hear-Net is delivered as one hardened block, ``hearnet``, with its GDS, LEF, Liberty views for the slow, typical and fast corners, the routed netlist, SPEF and the SDC of each mode.
This note lists what the chip level must provide and what it can rely on.

Placement and pins
------------------

The subband input pins are on the west edge, so the block is placed with its west edge facing the filter bank.
The coefficient port is on the east edge, facing the canceller across its routing channel.
The clocks, resets, ring and scan ports are on the south edge, with the three clocks at its west end next to the node clock block.
Supply enters on TopMetal1 pins along the north and south edges only, and the chip grid must join them there.
Signals use Metal1 to Metal5, so the chip may route over the block on TopMetal1 and TopMetal2 only where its own grid allows.

Clocks and resets
-----------------

clk_line must come from the same root as the filter bank and canceller clocks.
Its insertion delay inside the block is at most 3.0 ns, so the chip tree balances the block's clock pin about 3.0 ns earlier than the registers it talks to.
clk_ring is asynchronous to clk_line, and all crossings are inside the block.
clk_scan drives both of the block's trees when test_mode is high.

rst_line_n and rst_ring_n may be asserted at any time and independently.
Each is synchronised inside the block, so the chip need not release them synchronously.
After rst_line_n is released the block clears its memories for 256 cycles and then waits for a block start on the subband input.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
     - Outside the block
   * - sb_* inputs
     - arrive 2.6 ns after the clock edge at the latest
     - the filter bank's registers and wires take at most 2.6 ns
   * - coef_* outputs
     - leave at most 6.51 - 3.4 ns after the edge
     - the canceller's capture, including its channel, needs at most 3.4 ns
   * - coef_ready input
     - arrives 3.4 ns after the edge at the latest
     - as for the outputs
   * - ring ports
     - 18 ns each way on the 40 ns clk_ring
     - the ring's neighbours and wires take at most 18 ns

Budgets count from the mean clock arrival at the block's registers.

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
In functional use test_mode, scan_en and scan_in must be tied low.
