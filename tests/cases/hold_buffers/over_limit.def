VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 44 ;
    - capture_0 sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) N ;
    - capture_1 sg13g2_dfrbpq_1 + PLACED ( 10000 3780 ) N ;
    - capture_2 sg13g2_dfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - capture_3 sg13g2_dfrbpq_1 + PLACED ( 30000 3780 ) N ;
    - capture_4 sg13g2_dfrbpq_1 + PLACED ( 40000 3780 ) N ;
    - capture_5 sg13g2_dfrbpq_1 + PLACED ( 50000 3780 ) N ;
    - capture_6 sg13g2_dfrbpq_1 + PLACED ( 60000 3780 ) N ;
    - capture_7 sg13g2_dfrbpq_1 + PLACED ( 70000 3780 ) N ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 0 7560 ) FS ;
    - logic_1 sg13g2_nand2_1 + PLACED ( 10000 7560 ) FS ;
    - logic_2 sg13g2_nand2_1 + PLACED ( 20000 7560 ) FS ;
    - logic_3 sg13g2_nand2_1 + PLACED ( 30000 7560 ) FS ;
    - logic_4 sg13g2_nand2_1 + PLACED ( 40000 7560 ) FS ;
    - logic_5 sg13g2_nand2_1 + PLACED ( 50000 7560 ) FS ;
    - logic_6 sg13g2_nand2_1 + PLACED ( 60000 7560 ) FS ;
    - logic_7 sg13g2_nand2_1 + PLACED ( 70000 7560 ) FS ;
    - hold101 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 5000 11340 ) N ;
    - hold102 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 10000 11340 ) N ;
    - hold103 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 15000 11340 ) N ;
    - hold104 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 20000 11340 ) N ;
    - hold105 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 25000 11340 ) N ;
    - hold106 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 30000 11340 ) N ;
    - hold107 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 35000 11340 ) N ;
    - hold108 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 40000 11340 ) N ;
    - FILLER_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 0 15120 ) FS ;
    - FILLER_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8000 15120 ) FS ;
    - FILLER_2 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16000 15120 ) FS ;
    - FILLER_3 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 15120 ) FS ;
    - FILLER_4 sg13g2_fill_8 + SOURCE DIST + PLACED ( 32000 15120 ) FS ;
    - FILLER_5 sg13g2_fill_8 + SOURCE DIST + PLACED ( 40000 15120 ) FS ;
    - FILLER_6 sg13g2_fill_8 + SOURCE DIST + PLACED ( 48000 15120 ) FS ;
    - FILLER_7 sg13g2_fill_8 + SOURCE DIST + PLACED ( 56000 15120 ) FS ;
    - FILLER_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 64000 15120 ) FS ;
    - FILLER_9 sg13g2_fill_8 + SOURCE DIST + PLACED ( 72000 15120 ) FS ;
    - DECAP_0 sg13g2_decap_8 + SOURCE DIST + PLACED ( 0 18900 ) N ;
    - DECAP_1 sg13g2_decap_8 + SOURCE DIST + PLACED ( 8000 18900 ) N ;
    - DECAP_2 sg13g2_decap_8 + SOURCE DIST + PLACED ( 16000 18900 ) N ;
    - DECAP_3 sg13g2_decap_8 + SOURCE DIST + PLACED ( 24000 18900 ) N ;
    - DECAP_4 sg13g2_decap_8 + SOURCE DIST + PLACED ( 32000 18900 ) N ;
    - DECAP_5 sg13g2_decap_8 + SOURCE DIST + PLACED ( 40000 18900 ) N ;
    - DECAP_6 sg13g2_decap_8 + SOURCE DIST + PLACED ( 48000 18900 ) N ;
    - DECAP_7 sg13g2_decap_8 + SOURCE DIST + PLACED ( 56000 18900 ) N ;
    - DECAP_8 sg13g2_decap_8 + SOURCE DIST + PLACED ( 64000 18900 ) N ;
    - DECAP_9 sg13g2_decap_8 + SOURCE DIST + PLACED ( 72000 18900 ) N ;
END COMPONENTS
END DESIGN
