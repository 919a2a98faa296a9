VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_capture.sample\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_capture.sample\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
    - u_capture.sample\[2\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 25920 0 ) N ;
    - _0001_ sg13g2_nand2_1 + PLACED ( 38880 0 ) N ;
    - hold_other_1_5 sg13g2_dlygate4sd3_1 + PLACED ( 0 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 40800 0 ) N ;
END COMPONENTS
END DESIGN
