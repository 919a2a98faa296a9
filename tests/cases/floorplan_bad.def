VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hearnet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 1850000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 4900 BY 1 STEP 480 0 ;
COMPONENTS 18 ;
    - u_stats.u_resid1.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 700000 200000 ) FS ;
    - u_stats.u_resid0.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 700000 375480 ) N ;
    - u_shadow.u_coef3.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 505600 ) FS ;
    - u_stats.u_stat3.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 641780 ) N ;
    - u_shadow.u_coef2.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 717480 ) FS ;
    - u_stats.u_stat2.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 853660 ) N ;
    - u_shadow.u_coef4.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 929360 ) FS ;
    - u_capture.u_hist0.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1080660 ) N ;
    - u_shadow.u_coef1.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1156360 ) FS ;
    - u_stats.u_stat1.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1292540 ) N ;
    - u_shadow.u_coef0.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1368240 ) FS ;
    - u_stats.u_stat0.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1492600 ) N ;
    - u_capture.u_hist2.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1568300 ) N ;
    - u_capture.u_hist1.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 700000 1704480 ) N ;
    - u_capture.sb_q_reg sg13g2_sdfrbpq_1 + PLACED ( 695040 1100000 ) N ;
    - u_ring.rx_reg sg13g2_sdfrbpq_1 + PLACED ( 300000 98280 ) N ;
    - u_regs.cfg_reg sg13g2_sdfrbpq_1 + PLACED ( 320160 98280 ) N ;
    - u_decide.win_reg sg13g2_dfrbpq_1 + PLACED ( 340320 98280 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -1500 ) ( 1500 1500 )
        + FIXED ( 20000 1848500 ) N ;
    - sb_valid + NET sb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 200160 360 ) N ;
    - coef_valid + NET coef_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2399640 1000020 ) N ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20160 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100320 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 110400 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 114240 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 118080 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 121920 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 20000 0 ) ( 20000 1850000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 1720000 ) ( 1484480 1720000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 1590000 ) ( 1484480 1590000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 1510000 ) ( 1484480 1510000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 1390000 ) ( 1484480 1390000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 1310000 ) ( 1484480 1310000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 1180000 ) ( 1484480 1180000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 1100000 ) ( 1484480 1100000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 950000 ) ( 1484480 950000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 870000 ) ( 1484480 870000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 740000 ) ( 1484480 740000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 660000 ) ( 1484480 660000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 530000 ) ( 1484480 530000 )
      NEW Metal5 1600 + SHAPE STRIPE ( 700000 400000 ) ( 1484480 400000 )
      + USE POWER ;
END SPECIALNETS
NETS 10 ;
    - scan_en ( PIN scan_en ) ( u_capture.sb_q_reg SCE ) ( u_ring.rx_reg SCE ) ( u_regs.cfg_reg SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring.rx_reg SCD ) + USE SIGNAL ;
    - ring_q ( u_ring.rx_reg Q ) ( u_regs.cfg_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regs.cfg_reg Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_capture.sb_q_reg SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_capture.sb_q_reg Q ) + USE SIGNAL ;
    - sb_valid ( PIN sb_valid ) ( u_capture.sb_q_reg D ) + USE SIGNAL ;
    - coef_valid ( PIN coef_valid ) ( u_decide.win_reg Q ) + USE SIGNAL ;
    - clk_line ( PIN clk_line ) ( u_capture.sb_q_reg CLK ) ( u_regs.cfg_reg CLK ) ( u_decide.win_reg CLK ) + USE SIGNAL ;
    - win ( u_decide.win_reg D ) ( u_regs.cfg_reg D ) + USE SIGNAL
      + ROUTED TopMetal2 ( 340000 100000 ) ( 320000 * ) ;
END NETS
END DESIGN
