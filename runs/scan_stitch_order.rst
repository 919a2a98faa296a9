Scan chains out of order
========================

The first placement at full size (run 1) stitched its eight chains in an order that ran mainly
across the die. The placer's wire length jumped when the chains were connected, and the global
route overflowed everywhere:

.. code-block:: text

   [INFO GPL-1018] Final HPWL (um): 3372624.94      first global placement
   scan stitch: 281 ring and 9337 line flops in chains of 1203/1203/1202/...
   [INFO GPL-1018] Final HPWL (um): 6050451.32      after stitching
   die                              20000    132811     20

The stitch sorts the flops by band and then by position along the band, which serpentines across
the die in bands of four rows. The script sorted the list twice with ``lsort``, and since the last
sort sets the primary key, the flops came out ordered by x alone. Each chain then zigzagged over
the whole height of the die, some 280 um per link.

We swapped the two sorts, so that the band is the primary key. Run 2 used the fixed order.

.. list-table::
   :header-rows: 1

   * - Run
     - HPWL before stitching (um)
     - HPWL after (um)
     - Overflow
   * - 1
     - 3,372,625
     - 6,050,451
     - 132,811
   * - 2
     - 3,363,772
     - 3,586,617
     - 20,069

The chains now add about 7% of wire. Their balance (at most one flop between the longest and the
shortest) and the single lockup latch of chain 0 did not change. A shift simulation through the
chains has not been run from the layout flow.
