# Hear-Net B floorplan with coef4 turned to face into its own column, a case that make check-floorplan-b must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hearnet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2137440 1640520 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 4421 BY 1 STEP 480 0 ;
COMPONENTS 18 ;
    - u_shadow.u_coef0.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1060320 1564920 ) N ;
    - u_shadow.u_coef1.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1060320 1424960 ) FS ;
    - u_shadow.u_coef2.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1060320 1349460 ) N ;
    - u_shadow.u_coef3.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1060320 1201940 ) FS ;
    - u_shadow.u_coef4.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1060320 1126440 ) FS ;
    - u_capture.u_hist0.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 17760 1349460 ) N ;
    - u_capture.u_hist1.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 17760 1564920 ) N ;
    - u_capture.u_hist2.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 17760 1424960 ) FS ;
    - u_stats.u_resid0.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 400320 204120 ) N ;
    - u_stats.u_resid1.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 400320 9740 ) FS ;
    - u_stats.u_stat0.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400320 687960 ) N ;
    - u_stats.u_stat1.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400320 548000 ) FS ;
    - u_stats.u_stat2.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400320 472500 ) N ;
    - u_stats.u_stat3.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400320 332540 ) FS ;
    - u_capture.sb_q_reg sg13g2_sdfrbpq_1 + PLACED ( 300000 1200000 ) N ;
    - u_ring.rx_reg sg13g2_sdfrbpq_1 + PLACED ( 100000 98280 ) N ;
    - u_regs.cfg_reg sg13g2_sdfrbpq_1 + PLACED ( 120160 98280 ) N ;
    - u_decide.win_reg sg13g2_dfrbpq_1 + PLACED ( 140320 98280 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -1500 ) ( 1500 1500 )
        + FIXED ( 20000 1639020 ) N ;
    - sb_valid + NET sb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1180020 ) N ;
    - coef_valid + NET coef_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2137080 1417500 ) N ;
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
    - VDD ( * VDD ) + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 20000 0 ) ( 20000 1640520 )
      NEW Metal5 1600 + SHAPE STRIPE ( 1060320 1597100 ) ( 1844800 1597100 )
      NEW Metal5 1600 + SHAPE STRIPE ( 1060320 1457140 ) ( 1844800 1457140 )
      NEW Metal5 1600 + SHAPE STRIPE ( 1060320 1381640 ) ( 1844800 1381640 )
      NEW Metal5 1600 + SHAPE STRIPE ( 1060320 1234120 ) ( 1844800 1234120 )
      NEW Metal5 1600 + SHAPE STRIPE ( 1060320 1158620 ) ( 1844800 1158620 )
      NEW Metal5 1600 + SHAPE STRIPE ( 17760 1381640 ) ( 802240 1381640 )
      NEW Metal5 1600 + SHAPE STRIPE ( 17760 1597100 ) ( 802240 1597100 )
      NEW Metal5 1600 + SHAPE STRIPE ( 17760 1457140 ) ( 802240 1457140 )
      NEW Metal5 1600 + SHAPE STRIPE ( 400320 263510 ) ( 1184800 263510 )
      NEW Metal5 1600 + SHAPE STRIPE ( 400320 69130 ) ( 1184800 69130 )
      NEW Metal5 1600 + SHAPE STRIPE ( 400320 720140 ) ( 1184800 720140 )
      NEW Metal5 1600 + SHAPE STRIPE ( 400320 580180 ) ( 1184800 580180 )
      NEW Metal5 1600 + SHAPE STRIPE ( 400320 504680 ) ( 1184800 504680 )
      NEW Metal5 1600 + SHAPE STRIPE ( 400320 364720 ) ( 1184800 364720 )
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
