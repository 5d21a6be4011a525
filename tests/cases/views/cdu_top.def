VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60480 ) ;
COMPONENTS 5 ;
    - clock_root sg13g2_buf_8 + PLACED ( 36000 49140 ) N ;
    - reset_tie sg13g2_tiehi + PLACED ( 9600 41580 ) N ;
    - launch_flop sg13g2_dfrbpq_1 + PLACED ( 9600 45360 ) N ;
    - u_part0 cdu_partition + FIXED ( 25000 4000 ) N ;
    - collect_flop sg13g2_dfrbpq_1 + PLACED ( 57600 45360 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 60120 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 47000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 79640 47000 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( clock_root A ) + USE CLOCK ;
    - clk_tree ( clock_root X ) ( launch_flop CLK ) ( collect_flop CLK ) ( u_part0 clk_core ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( launch_flop D ) + USE SIGNAL ;
    - launch ( launch_flop Q ) ( u_part0 d[0] ) ( u_part0 d[1] ) + USE SIGNAL ;
    - part_q ( u_part0 q ) ( collect_flop D ) + USE SIGNAL ;
    - data_out ( collect_flop Q ) ( PIN data_out ) + USE SIGNAL ;
    - reset_high ( reset_tie L_HI ) ( launch_flop RESET_B ) ( collect_flop RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
