VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100160 1398600 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2260 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 1387260 FS DO 2260 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_bank RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 7680 7560 ) FS ;
    - chain_first sg13g2_sdfrbpq_1 + PLACED ( 500160 700000 ) N ;
    - chain_second sg13g2_sdfrbpq_1 + PLACED ( 510240 700000 ) N ;
    - scan_buffer sg13g2_buf_2 + PLACED ( 530400 700000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 550080 1398240 ) N ;
    - clk_bx + NET clk_bx + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 560160 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 570240 1398240 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 580320 1398240 ) N ;
    - hit_valid + NET hit_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 600480 360 ) N ;
    - hit_data[0] + NET hit_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 590400 360 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - clk_bx ( PIN clk_bx ) ( chain_first CLK ) ( chain_second CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) + USE SIGNAL ;
    - chain_link ( chain_first Q ) ( scan_buffer A ) + USE SIGNAL ;
    - chain_link_buffered ( scan_buffer X ) ( chain_second SCD ) + USE SIGNAL ;
    - scan_out[0] ( chain_second Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
