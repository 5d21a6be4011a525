VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_classes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 19 ;
    - port_register sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) N ;
    - u_sync_pointer.stage\[0\] sg13g2_dfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - word_register sg13g2_dfrbpq_1 + PLACED ( 40000 3780 ) N ;
    - core_register sg13g2_sdfrbpq_1 + PLACED ( 60000 3780 ) N ;
    - chain_register sg13g2_sdfrbpq_1 + PLACED ( 80000 3780 ) N ;
    - read_select sg13g2_nand2_1 + PLACED ( 40000 7560 ) FS ;
    - read_invert sg13g2_inv_1 + PLACED ( 45000 7560 ) FS ;
    - u_gate_word sg13g2_slgcp_1 + PLACED ( 50000 7560 ) FS ;
    - clkbuf_core sg13g2_buf_4 + PLACED ( 60000 7560 ) FS ;
    - input_hit sg13g2_buf_2 + PLACED ( 0 11340 ) N ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 5000 11340 ) N ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 10000 11340 ) N ;
    - hold3 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 15000 11340 ) N ;
    - hold4 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 20000 11340 ) N ;
    - hold5 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 25000 11340 ) N ;
    - hold6 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 30000 11340 ) N ;
    - hold7 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 35000 11340 ) N ;
    - antenna_0 sg13g2_antennanp + SOURCE TIMING + PLACED ( 40000 11340 ) N ;
    - FILLER_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 0 15120 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk_bx + NET clk_bx + DIRECTION INPUT + USE CLOCK ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - hit_data[0] + NET hit_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - clk_bx ( PIN clk_bx ) ( port_register CLK ) + USE CLOCK ;
    - clk_core ( PIN clk_core ) ( clkbuf_core A ) + USE CLOCK ;
    - clknet_core ( clkbuf_core X ) ( u_sync_pointer.stage\[0\] CLK ) ( u_gate_word CLK ) ( core_register CLK ) ( chain_register CLK ) + USE CLOCK ;
    - clk_word ( u_gate_word GCLK ) ( word_register CLK ) + USE CLOCK ;
    - hit_data[0] ( PIN hit_data[0] ) ( input_hit A ) + USE SIGNAL ;
    - net_hit ( input_hit X ) ( hold1 A ) ( antenna_0 A ) + USE SIGNAL ;
    - net_hit_held ( hold1 X ) ( port_register D ) + USE SIGNAL ;
    - port_bit ( port_register Q ) ( hold2 A ) ( read_select A ) + USE SIGNAL ;
    - port_bit_held ( hold2 X ) ( u_sync_pointer.stage\[0\] D ) + USE SIGNAL ;
    - core_bit ( core_register Q ) ( read_select B ) ( chain_register D ) ( hold5 A ) ( u_gate_word GATE ) + USE SIGNAL ;
    - read_low ( read_select Y ) ( read_invert A ) + USE SIGNAL ;
    - read_word ( read_invert Y ) ( hold3 A ) + USE SIGNAL ;
    - read_word_held ( hold3 X ) ( word_register D ) + USE SIGNAL ;
    - cfg_valid ( hold4 A ) + USE SIGNAL ;
    - cfg_valid_held ( hold4 X ) ( core_register D ) + USE SIGNAL ;
    - core_bit_held ( hold5 X ) ( chain_register SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold6 A ) + USE SIGNAL ;
    - scan_in_held ( hold6 X ) ( hold7 A ) + USE SIGNAL ;
    - scan_in_held_twice ( hold7 X ) ( core_register SCD ) + USE SIGNAL ;
END NETS
END DESIGN
