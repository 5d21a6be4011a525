VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4501440 1800540 ) ;
COMPONENTS 9 ;
    - u_part0 cdu_partition + FIXED ( 20160 20160 ) N ;
    - u_part1 cdu_partition + FIXED ( 1140480 20160 ) N ;
    - u_part2 cdu_partition + FIXED ( 2260800 20160 ) N ;
    - u_part3 cdu_partition + FIXED ( 3381120 20160 ) N ;
    - u_store_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1537920 1573210 ) N + HALO 10080 1000 10080 1000 ;
    - u_merge.entry0 sg13g2_sdfrbpq_1 + PLACED ( 520320 1422540 ) N ;
    - u_merge.entry1 sg13g2_sdfrbpq_1 + PLACED ( 1640640 1422540 ) N ;
    - u_merge.entry2 sg13g2_sdfrbpq_1 + PLACED ( 2760960 1422540 ) N ;
    - u_merge.entry3 sg13g2_sdfrbpq_1 + PLACED ( 3881280 1422540 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 2250240 1800180 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 1000320 1800180 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 1010400 1800180 ) N ;
    - seed_valid + NET seed_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1618760 ) N ;
    - road_valid + NET road_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 4501080 1618760 ) N ;
    - hit_valid[0] + NET hit_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 550080 360 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_part0 clk_core ) ( u_merge.entry0 CLK ) ( u_merge.entry1 CLK ) ( u_merge.entry2 CLK ) ( u_merge.entry3 CLK ) + USE SIGNAL ;
    - scan_in[64] ( PIN scan_in[64] ) ( u_merge.entry0 SCD ) + USE SIGNAL ;
    - chain_1 ( u_merge.entry0 Q ) ( u_merge.entry1 SCD ) + USE SIGNAL ;
    - chain_2 ( u_merge.entry1 Q ) ( u_merge.entry2 SCD ) + USE SIGNAL ;
    - chain_3 ( u_merge.entry2 Q ) ( u_merge.entry3 SCD ) + USE SIGNAL ;
    - scan_out[64] ( u_merge.entry3 Q ) ( PIN scan_out[64] ) + USE SIGNAL ;
END NETS
END DESIGN
