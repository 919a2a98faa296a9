Reset trees and the rows at the spine ends
==========================================

Run 12 took the flow of run 11 over the RTL in which the statistics snapshot taps the read-data
registers and the reset bypass is one kit mux. The statistics channels' west ends came clear, but
the reset recovery checks and a new hot spot below the spine took over:

.. code-block:: text

   u_shadow.mem_read[1]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    6.09   11.61   -5.52 (VIOLATED)
   die                                719      2465     10

The global router put the tightest area at (1339.2, 28.8) to (1368.0, 57.6) um, at 146% of what
detailed routing can fill (the log line is kept under tools/, in the log excerpts).

Resets and scan enable
----------------------

The synchronised line reset drives 804 reset pins (the other 8,789 flops have theirs tied), and
slew repair had strung over 90 buffers behind ``u_rst_line_sync.u_bypass`` one after another.
``flow/buffer_tree.tcl`` now builds a tree for each synchronised reset and for scan_en after the
scan chains are stitched. The loads are cut into clusters of at most eight by halving the longer
side of their bounding box, a buffer goes to the centre of each cluster, and the same is done on
the buffers until one is left. Loads in a channel or the clock corner get clusters of their own,
whose buffer joins that region. The tree cells are then kept from later repairs, which would
otherwise strip them and chain the net again. scan_en and test_mode also get a port buffer, since
buffer_ports skips ports under case analysis.

.. code-block:: text

   buffer tree: scan_en_input11586/X drives 9820 loads through 5 levels of 1412 buffers
   buffer tree: u_rst_line_sync.u_bypass/X drives 804 loads through 4 levels of 120 buffers
   buffer tree: u_rst_ring_sync.u_bypass/X drives 194 loads through 3 levels of 30 buffers

The worst recovery slack went from -5.52 to +1.60 ns with ideal clocks (run 13). On the routed
design of run 33 it is +2.29 ns in func at the slow corner, with the clock trees built.

Rows above and below the spine
------------------------------

The overflow of run 12 sat in the 38 um of rows below the spine and the 45 um above it, at both
ends of the spine. The placer had filled those rows with statistics and shadow logic. A cell there
has the macros above or below it, so its wires can only leave east or west along the band, as in
a channel. Both bands are now hard placement blockages over the width of the spine and its halo,
and carry only the wires that go round the spine's ends. Run 13 dropped from 2,465 to 376 tracks
of overflow.

Residual channel
----------------

What was left of the overflow in run 13 sat at the west end of the resid0/resid1 channel (135
tracks). The two residual macros send their full 64-bit read words west, because the subband's
16-bit field is picked behind the read-data registers. With the write data, addresses and field
enables about 190 nets leave there, where the plan counted one 16-bit field each way. That channel
is now 70 um like the others, which makes the spine 15 um taller and the die 15 um taller and 19 um
narrower at the same area (run 15).

Setup repair
------------

With the reset chain gone, setup repair still went by the worst end alone when that one could not
be met, and took its whole first round back. The repair is now told to close the ends that are
within reach, which brought run 14 from -0.74 to +0.20 ns after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS place / grt (ns)
     - TNS place / grt (ns)
     - Overflow
   * - 12
     - later RTL, flow of run 11
     - -5.52 / -4.96
     - -178.64 / -160.79
     - 2,465
   * - 13
     - reset and scan_en trees, no cells at the spine ends
     - -0.74 / -0.40
     - -28.20 / -1.45
     - 376
   * - 14
     - repair closes the ends within reach
     - +0.20 / +0.20
     - 0.00 / 0.00
     - 463
   * - 15
     - residual channel 70 um
     - +0.17 / +0.26
     - 0.00 / 0.00
     - 196

.. image:: img/placement_run33.png

The picture is the placement of run 33, which has all of these changes: the bands above and below
the spine are empty, and the channels hold only their interface registers.

Not checked
-----------

The overflow of runs 13 to 15 moved by about a hundred tracks between runs with no change that
should touch it (run 14 changed only the repair), so a single run judges a change of that size
poorly. The trees were timed with ideal clocks until run 20.
