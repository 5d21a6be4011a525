# Input B of the unused NAND2 is on no net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - spare_0_0 sg13g2_inv_2 + FIXED ( 10080 7560 ) N ;
    - spare_0_1 sg13g2_nand2_2 + FIXED ( 12000 7560 ) N ;
    - spare_0_2 sg13g2_mux2_2 + FIXED ( 14880 7560 ) N ;
    - spare_0_tielo sg13g2_tielo + FIXED ( 20160 7560 ) N ;
    - spare_0_tiehi sg13g2_tiehi + FIXED ( 22080 7560 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_0_low ( spare_0_tielo L_LO ) ( spare_0_0 A ) ( spare_0_1 A ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi L_HI ) ( spare_0_2 A0 ) ( spare_0_2 A1 ) ( spare_0_2 S ) + USE SIGNAL ;
END NETS
END DESIGN
