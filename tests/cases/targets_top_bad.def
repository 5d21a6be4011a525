VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4540000 1800000 ) ;
ROW ROW_0 CoreSite 20160 1460000 N DO 9375 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_part0 cdu_partition + FIXED ( 20160 20160 ) N ;
    - u_part1 cdu_partition + FIXED ( 1140480 20160 ) N ;
    - u_part2 cdu_partition + FIXED ( 2280480 20160 ) N ;
    - u_part3 cdu_partition + FIXED ( 3400800 20160 ) N ;
    - u_store0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1500000 1560000 ) N + HALO 40000 40000 40000 40000 ;
END COMPONENTS
PINS 3 ;
    - seed_valid + NET seed_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 4539640 1600000 ) N ;
    - road_valid + NET road_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 4539640 1650000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 2270000 1799640 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) ( u_part0 clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
