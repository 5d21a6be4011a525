# The inverter used by an ECO: its input and output are on design nets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - spare_0_0 sg13g2_inv_2 + FIXED ( 10080 7560 ) N ;
    - spare_0_1 sg13g2_nand2_2 + FIXED ( 12000 7560 ) N ;
    - spare_0_2 sg13g2_mux2_2 + FIXED ( 14880 7560 ) N ;
    - spare_0_tielo sg13g2_tielo + FIXED ( 20160 7560 ) N ;
    - spare_0_tiehi sg13g2_tiehi + FIXED ( 22080 7560 ) N ;
    - logic_0 sg13g2_nand2_1 + FIXED ( 30000 7560 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_low ( spare_0_tielo L_LO ) ( spare_0_1 A ) ( spare_0_1 B ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi L_HI ) ( spare_0_2 A0 ) ( spare_0_2 A1 ) ( spare_0_2 S ) + USE SIGNAL ;
    - eco_in ( logic_0 Y ) ( spare_0_0 A ) + USE SIGNAL ;
    - eco_out ( spare_0_0 Y ) ( logic_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
