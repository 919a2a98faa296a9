Channel ends at the first global route
======================================

This record covers the question of the plan review about the SRAM channels (whether each
channel can carry its buses out of its two ends on Metal3 and Metal5). The router's congestion
report is summed per channel end by ``flow/channel_report.py`` into ``5_grt_channels.txt``.

Cause
-----

With the chains fixed (run 2) the overflow sat at the channel ends and inside the channels, about
600 gcell tracks at each end of the statistics and coefficient channels:

.. code-block:: text

   channel           height end    gcells  overflow  worst
   stat0_coef0        71.82 west       90       613     12
   stat0_coef0        71.82 east      101       592     13
   hist0_coef4        86.94 west       98       220      6
   Metal3          413402        154185           37.30%             9 /  0 / 13683

Each channel held 2,000 to 2,900 cells, where its two macros need about 280 interface flops. The
placer had filled the channels with logic whose wires then crowded the channel ends.

Fixes
-----

A partial blockage at 40% density over the channels (run 3) emptied them altogether, because the
router treats it as a full blockage in global placement. The interface flops moved out, and both
overflow and timing got worse.

Each channel is now an exclusive region (``flow/regions.tcl``). Its group holds the flops whose D
pin a macro's DOUT drives or whose Q drives a macro input, and the tie cell of each tied macro
pin. Repair cells whose connections all stay in one channel join it. Run 4 cut the overflow to
6,358. The global router's reserve on Metal3 was then lowered from 0.5 to 0.25, and on Metal2
from 0.65 to 0.5, because Metal3 is the channels' own horizontal layer (run 5, 1,257).

The read-data flops are placed at their pins before global placement and stay fixed through it
(run 6), so that the pin wires no longer run along the channel. A region that pulled the swap
engine and the NLMS update east of the spine (run 7) raised the overflow to 6,316, with new
crowding in the 40 um of rows above and below the spine, so it was dropped. The clock corner
region for the ring node and the synchronisers stayed (run 8).

.. list-table::
   :header-rows: 1

   * - Channel end
     - Run 2
     - Run 4
     - Run 10
   * - stat0_coef0 west
     - 613
     - 580
     - 222
   * - stat0_coef0 east
     - 592
     - 162
     - 1
   * - stat1_coef1 west
     - 612
     - 394
     - 354
   * - stat1_coef1 east
     - 591
     - 123
     - 37
   * - stat2_coef2 west
     - 332
     - 439
     - 307
   * - stat2_coef2 east
     - 503
     - 86
     - 0
   * - stat3_coef3 west
     - 203
     - 262
     - 60
   * - hist0_coef4 west / east
     - 220 / 151
     - 93 / 21
     - 3 / 2
   * - hist1_hist2, resid0_resid1
     - 33 or less
     - 33 or less
     - 1 or less
   * - die
     - 20,069
     - 6,358
     - 1,934

What is left
------------

The west ends of the statistics channels still overflow by 60 to 350 tracks. About 330 nets cross
the west end of stat2_coef2, against the plan's 140. The statistics write row (``u_stats.row_write``)
also feeds the register file's snapshot west of the spine, and the coefficient write row and taps
feed logic that the placer puts west too, so two buses leave where the plan has one. Scan enable,
reset and scan chain nets add about 40 more. Taking the snapshot from the statistics read data,
which leaves west anyway, would remove 64 nets at each of these ends. The run-to-run spread of the
overflow is several hundred tracks, so small changes need more than one run to judge. Detailed
routing has not been tried.
