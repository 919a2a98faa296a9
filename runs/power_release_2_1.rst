.. Written by flow/power_table.py (make power-table) from the four sign-off runs of release 2.1's release run on commit f5871ab, with the rehearsal's sign-off run again on commit 528ff25.

Sign-off power
==============

Power figures
-------------

As report.json gives them, on the design's workload at the power corner (typical); mW and % of the total.

=============  ==============  =============  ==============  =============  ==============  =============  ============  ===========
figure         release 1.0 mW  release 1.0 %  release 1.1 mW  release 1.1 %  release 2.1 mW  release 2.1 %  rehearsal mW  rehearsal %
=============  ==============  =============  ==============  =============  ==============  =============  ============  ===========
total                 200.060         100.00         200.208         100.00         212.188         100.00       212.197       100.00
internal              145.343          72.65         145.405          72.63         153.670          72.42       153.670        72.42
switching              54.698          27.34          54.784          27.36          58.434          27.54        58.442        27.54
leakage                0.0195           0.01          0.0196           0.01          0.0846           0.04        0.0846         0.04
clock                  32.585          16.29          32.595          16.28          39.650          18.69        39.652        18.69
sequential             61.048          30.51          61.007          30.47          62.958          29.67        62.961        29.67
combinational          45.972          22.98          46.151          23.05          49.158          23.17        49.163        23.17
SRAM (macro)           60.455          30.22          60.455          30.20          60.421          28.48        60.421        28.47
instance list         200.060         100.00         200.208         100.00         212.188         100.00       212.197       100.00
workload (us)           362.3                          362.3                          362.3                        362.3
=============  ==============  =============  ==============  =============  ==============  =============  ============  ===========

Internal, switching and leakage add up to the total; so do clock, sequential, combinational, SRAM and pad, the report's split by kind of cell. The instance list is the sum of power/instances.tsv.

Groups: the instance name up to the first '.' or '/'. Instances flat at the top level, by the first rule that matches: cell sg13g2_fill/decap/antenna/tie/tap: fill, decap, antenna, tie; cell not sg13g2_*: SRAM macros; name clkbuf_*, gate_clock_*, channel_clock_*, clone_N_gate_clock_*, clone_N_channel_clock_*, ring_tree_delay*: clock tree; hold*: hold buffers; reset_*tree*, scan_en_*, scan_lockup_*, test_mode_input*: reset, scan-enable and test trees; inputN, outputN: port buffers; fanoutN, load_slewN, max_capN, rebufferN, wireN, splitN, cloneN: repair buffers; eco_*: ECO cells; remapN: remapped logic; _N_: synthesised logic; anything else: other. SRAM: cells that are not sg13g2_* standard cells.

release 1.0
-----------

Source: folder build/signoff/release, DEF build/flow/7_route.def sha256 b96170b47c4d8329, verdict PASS.

192512 instances add up to 200.060 mW against power_mw 200.060 mW; the 14 SRAM instances to 60.455 mW against macro_power_mw 60.455 mW.

13683 instances have a hierarchy in their name (121.861 mW) and 178829 are flat at the top level (78.198 mW).

release 1.0: the 10 instances that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===========================  ==================================  ========  =======
rank  instance                     cell                                total mW  share %
====  ===========================  ==================================  ========  =======
   1  ``u_shadow.u_coef1.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.027     2.51
   2  ``u_shadow.u_coef3.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.026     2.51
   3  ``u_shadow.u_coef2.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.020     2.51
   4  ``u_shadow.u_coef0.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.016     2.51
   5  ``u_capture.u_hist1.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.007     2.50
   6  ``u_capture.u_hist0.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.004     2.50
   7  ``u_capture.u_hist2.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.002     2.50
   8  ``u_stats.u_stat1.u_mem``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.961     2.48
   9  ``u_shadow.u_coef4.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.961     2.48
  10  ``u_stats.u_stat0.u_mem``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.902     2.45
====  ===========================  ==================================  ========  =======

release 1.0: the 10 groups that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======================  =========  ========  =======  =======  ===============
rank  group                    instances  total mW  share %  SRAM mW  SRAM % of group
====  =======================  =========  ========  =======  =======  ===============
   1  ``u_shadow``                  6598    59.982    29.98   25.050            41.76
   2  (top) clock tree              3663    32.225    16.11    0.000             0.00
   3  ``u_stats``                   4030    31.482    15.74   20.392            64.77
   4  (top) synthesised logic      51460    30.185    15.09    0.000             0.00
   5  ``u_capture``                 1375    21.729    10.86   15.013            69.09
   6  (top) repair buffers          4140    11.202     5.60    0.000             0.00
   7  ``u_swap``                     870     4.989     2.49    0.000             0.00
   8  ``u_regs``                     504     3.261     1.63    0.000             0.00
   9  (top) remapped logic          6186     3.228     1.61    0.000             0.00
  10  (top) hold buffers            1809     1.271     0.64    0.000             0.00
====  =======================  =========  ========  =======  =======  ===============

The other 8 groups draw 0.504 mW.

release 1.1
-----------

Source: folder build/signoff/release_eco, DEF build/eco/flow/7_route.def sha256 69c507df8e677959, verdict PASS (report.json also lists build/flow/7_route.def b96170b47c4d8329).

192742 instances add up to 200.208 mW against power_mw 200.208 mW; the 14 SRAM instances to 60.455 mW against macro_power_mw 60.455 mW.

13684 instances have a hierarchy in their name (121.820 mW) and 179058 are flat at the top level (78.388 mW).

release 1.1: the 10 instances that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===========================  ==================================  ========  =======
rank  instance                     cell                                total mW  share %
====  ===========================  ==================================  ========  =======
   1  ``u_shadow.u_coef1.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.027     2.51
   2  ``u_shadow.u_coef3.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.026     2.51
   3  ``u_shadow.u_coef2.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.020     2.51
   4  ``u_shadow.u_coef0.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.016     2.51
   5  ``u_capture.u_hist1.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.007     2.50
   6  ``u_capture.u_hist0.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.004     2.50
   7  ``u_capture.u_hist2.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.002     2.50
   8  ``u_stats.u_stat1.u_mem``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.961     2.48
   9  ``u_shadow.u_coef4.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.961     2.48
  10  ``u_stats.u_stat0.u_mem``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.902     2.45
====  ===========================  ==================================  ========  =======

release 1.1: the 10 groups that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======================  =========  ========  =======  =======  ===============
rank  group                    instances  total mW  share %  SRAM mW  SRAM % of group
====  =======================  =========  ========  =======  =======  ===============
   1  ``u_shadow``                  6598    59.938    29.94   25.050            41.79
   2  (top) clock tree              3663    32.236    16.10    0.000             0.00
   3  ``u_stats``                   4030    31.481    15.72   20.392            64.78
   4  (top) synthesised logic      51418    30.176    15.07    0.000             0.00
   5  ``u_capture``                 1375    21.727    10.85   15.013            69.10
   6  (top) repair buffers          4390    11.395     5.69    0.000             0.00
   7  ``u_swap``                     870     4.989     2.49    0.000             0.00
   8  ``u_regs``                     505     3.267     1.63    0.000             0.00
   9  (top) remapped logic          6197     3.218     1.61    0.000             0.00
  10  (top) hold buffers            1825     1.272     0.64    0.000             0.00
====  =======================  =========  ========  =======  =======  ===============

The other 9 groups draw 0.507 mW.

release 2.1
-----------

Source: folder build/signoff/release_b21, DEF build/b21/touchup_flow/7_route.def sha256 f504b62301c0e0a6, verdict PASS.

200525 instances add up to 212.188 mW against power_mw 212.188 mW; the 14 SRAM instances to 60.421 mW against macro_power_mw 60.421 mW.

13671 instances have a hierarchy in their name (122.497 mW) and 186854 are flat at the top level (89.691 mW).

release 2.1: the 10 instances that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===========================  ==================================  ========  =======
rank  instance                     cell                                total mW  share %
====  ===========================  ==================================  ========  =======
   1  ``u_shadow.u_coef1.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.030     2.37
   2  ``u_shadow.u_coef3.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.026     2.37
   3  ``u_shadow.u_coef2.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.023     2.37
   4  ``u_shadow.u_coef0.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.022     2.37
   5  ``u_capture.u_hist1.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.004     2.36
   6  ``u_capture.u_hist0.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.002     2.36
   7  ``u_capture.u_hist2.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.001     2.36
   8  ``u_shadow.u_coef4.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.955     2.34
   9  ``u_stats.u_stat1.u_mem``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.946     2.33
  10  ``u_stats.u_stat0.u_mem``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.894     2.31
====  ===========================  ==================================  ========  =======

release 2.1: the 10 groups that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======================  =========  ========  =======  =======  ===============
rank  group                    instances  total mW  share %  SRAM mW  SRAM % of group
====  =======================  =========  ========  =======  =======  ===============
   1  ``u_shadow``                  6593    60.681    28.60   25.056            41.29
   2  (top) clock tree              3075    39.296    18.52    0.000             0.00
   3  ``u_stats``                   4028    31.472    14.83   20.358            64.69
   4  (top) synthesised logic      47627    28.495    13.43    0.000             0.00
   5  ``u_capture``                 1372    21.716    10.23   15.007            69.11
   6  (top) repair buffers          3772    11.114     5.24    0.000             0.00
   7  (top) remapped logic         13595     8.409     3.96    0.000             0.00
   8  ``u_swap``                     865     4.945     2.33    0.000             0.00
   9  ``u_regs``                     506     3.267     1.54    0.000             0.00
  10  (top) other                   1357     1.236     0.58    0.000             0.00
====  =======================  =========  ========  =======  =======  ===============

The other 9 groups draw 1.558 mW.

rehearsal
---------

Source: folder build/signoff/release_r21, DEF build/r21/flow/7_route.def sha256 0467787eb811530f, verdict PASS (report.json also lists build/b21/touchup_flow/7_route.def f504b62301c0e0a6).

200525 instances add up to 212.197 mW against power_mw 212.197 mW; the 14 SRAM instances to 60.421 mW against macro_power_mw 60.421 mW.

13671 instances have a hierarchy in their name (122.499 mW) and 186854 are flat at the top level (89.698 mW).

rehearsal: the 10 instances that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===========================  ==================================  ========  =======
rank  instance                     cell                                total mW  share %
====  ===========================  ==================================  ========  =======
   1  ``u_shadow.u_coef1.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.030     2.37
   2  ``u_shadow.u_coef3.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.026     2.37
   3  ``u_shadow.u_coef2.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.023     2.37
   4  ``u_shadow.u_coef0.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.022     2.37
   5  ``u_capture.u_hist1.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.004     2.36
   6  ``u_capture.u_hist0.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.002     2.36
   7  ``u_capture.u_hist2.u_mem``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``     5.001     2.36
   8  ``u_shadow.u_coef4.u_mem``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.955     2.34
   9  ``u_stats.u_stat1.u_mem``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.946     2.33
  10  ``u_stats.u_stat0.u_mem``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``     4.894     2.31
====  ===========================  ==================================  ========  =======

rehearsal: the 10 groups that draw most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======================  =========  ========  =======  =======  ===============
rank  group                    instances  total mW  share %  SRAM mW  SRAM % of group
====  =======================  =========  ========  =======  =======  ===============
   1  ``u_shadow``                  6593    60.683    28.60   25.056            41.29
   2  (top) clock tree              3075    39.298    18.52    0.000             0.00
   3  ``u_stats``                   4028    31.473    14.83   20.358            64.68
   4  (top) synthesised logic      47627    28.496    13.43    0.000             0.00
   5  ``u_capture``                 1372    21.716    10.23   15.007            69.11
   6  (top) repair buffers          3772    11.117     5.24    0.000             0.00
   7  (top) remapped logic         13595     8.409     3.96    0.000             0.00
   8  ``u_swap``                     865     4.945     2.33    0.000             0.00
   9  ``u_regs``                     506     3.267     1.54    0.000             0.00
  10  (top) other                   1357     1.236     0.58    0.000             0.00
====  =======================  =========  ========  =======  =======  ===============

The other 9 groups draw 1.558 mW.
