# Written by hand for driven-check-bad: u_nand's input B is on no net, net n2 has two loads and
# no driver, and net out_y is driven by u_nand and by the tie cell u_tie.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN driven_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
- u_inv sg13g2_inv_1 + PLACED ( 10000 10080 ) N ;
- u_nand sg13g2_nand2_1 + PLACED ( 20000 10080 ) N ;
- u_buf sg13g2_buf_2 + PLACED ( 30000 10080 ) N ;
- u_inv2 sg13g2_inv_1 + PLACED ( 40000 10080 ) N ;
- u_tie sg13g2_tielo + PLACED ( 50000 10080 ) N ;
END COMPONENTS
PINS 2 ;
- in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
- out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
- in_a ( PIN in_a ) ( u_inv A ) + USE SIGNAL ;
- n1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
- n2 ( u_buf A ) ( u_inv2 A ) + USE SIGNAL ;
- n3 ( u_buf X ) + USE SIGNAL ;
- out_y ( PIN out_y ) ( u_nand Y ) ( u_tie L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
