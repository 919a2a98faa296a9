Layout runs
===========

Each row is one run of the flow at full size, from the synthesized netlist to the global route.
Timing is the functional mode at the slow corner with ideal clocks, scan flops, 5% derates and
0.2 ns setup uncertainty, after placement and again on global-route parasitics. Overflow is the
global router's total over all layers. Hold is not repaired before the clock tree, and no run has
reached detailed routing yet, so those columns are empty.

Runs 1 to 8 read the kit's own cell Liberty (release 0.1.4) and an earlier RTL. From run 9 on,
the flow reads the views of the flow platform, which sign-off reads too (cell Liberty 0.1.3), and
the RTL of that day.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS place / grt (ns)
     - TNS place / grt (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1 first full size
     - grt
     - -0.01 / not kept
     - -0.01 / not kept
     -
     - 132,811
     -
     - not kept
     - scan_stitch_order.rst
   * - 2 chains by band
     - grt
     - +0.08 / -0.15
     - 0.00 / -0.47
     -
     - 20,069
     -
     - 2,051,203
     - scan_stitch_order.rst
   * - 3 channels at 40% density
     - grt
     - -0.75 / -1.39
     - -116.54 / -55.67
     -
     - 43,706
     -
     - 2,068,186
     - channel_fences.rst
   * - 4 channel fences
     - grt
     - -0.39 / -0.36
     - -3.76 / -0.67
     -
     - 6,358
     -
     - 1,999,028
     - channel_fences.rst
   * - 5 Metal2 0.5, Metal3 0.25
     - grt
     - not kept / -0.32
     - not kept / -0.47
     -
     - 1,257
     -
     - not kept
     - channel_fences.rst
   * - 6 interface flops at their pins
     - grt
     - +0.12 / +0.26
     - 0.00 / 0.00
     -
     - 1,662
     -
     - not kept
     - channel_fences.rst
   * - 7 swap engine fenced east
     - grt
     - +0.17 / -0.21
     - 0.00 / -0.21
     -
     - 6,316
     -
     - 2,042,967
     - channel_fences.rst
   * - 8 clock corner region only
     - grt
     - +0.18 / +0.23
     - 0.00 / 0.00
     -
     - 1,740
     -
     - not kept
     - channel_fences.rst
   * - 9 sign-off's views
     - grt
     - -3.91 / -2.97
     - -408.61 / -151.44
     -
     - 1,472
     -
     - not kept
     - signoff_views.rst
   * - 10 two repair rounds, data pins only
     - grt
     - -1.60 / -1.51
     - -163.23 / -59.66
     -
     - 1,934
     -
     - 2,002,082
     - signoff_views.rst
   * - 11 same flow, later RTL
     - grt
     - -2.58 / -2.36
     - -45.81 / -37.70
     -
     - 1,413
     -
     - 2,022,947
     - signoff_views.rst

The pictures of the last run are in ``runs/img``: ``floorplan_grid.png`` shows the spine and the
power grid, and ``placement.png`` the placed cells without the grid.
