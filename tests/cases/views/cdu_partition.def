VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30240 ) ;
COMPONENTS 8 ;
    - clock_buffer sg13g2_buf_2 + PLACED ( 14400 22680 ) N ;
    - reset_tie sg13g2_tiehi + PLACED ( 4800 3780 ) N ;
    - capture_0 sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) N ;
    - capture_1 sg13g2_dfrbpq_1 + PLACED ( 14400 7560 ) N ;
    - combine sg13g2_and2_1 + PLACED ( 19200 18900 ) N ;
    - FILLER_0 sg13g2_fill_1 + PLACED ( 21600 18900 ) N ;
    - capture_q sg13g2_dfrbpq_1 + PLACED ( 9600 22680 ) N ;
    - output_buffer sg13g2_buf_2 + PLACED ( 21600 22680 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1000 -14000 ) ( 1000 14000 )
        + FIXED ( 5000 15120 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1000 -14000 ) ( 1000 14000 )
        + FIXED ( 25000 15120 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 15000 29880 ) N ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 10000 360 ) N ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20000 360 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 22000 29880 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 5000 1120 ) ( 5000 29120 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 25000 1120 ) ( 25000 29120 ) ;
END SPECIALNETS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK
      + ROUTED Metal4 ( 15000 29880 ) ( 15000 24000 )
      NEW Metal2 ( 15000 24000 ) ( 14700 24000 ) ;
    - clk_local ( clock_buffer X ) ( capture_0 CLK ) ( capture_1 CLK ) ( capture_q CLK ) + USE CLOCK
      + ROUTED Metal2 ( 16000 24000 ) ( 16000 9000 )
      NEW Metal2 ( 6000 9000 ) ( 16000 9000 ) ;
    - d[0] ( PIN d[0] ) ( capture_0 D ) + USE SIGNAL
      + ROUTED Metal4 ( 10000 360 ) ( 10000 9000 )
      NEW Metal2 ( 10000 9000 ) ( 7000 9000 ) ;
    - d[1] ( PIN d[1] ) ( capture_1 D ) + USE SIGNAL
      + ROUTED Metal4 ( 20000 360 ) ( 20000 9000 )
      NEW Metal2 ( 20000 9000 ) ( 17000 9000 ) ;
    - held[0] ( capture_0 Q ) ( combine A ) + USE SIGNAL
      + ROUTED Metal2 ( 16500 9500 ) ( 16500 19500 ) ;
    - held[1] ( capture_1 Q ) ( combine B ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 9500 ) ( 20000 19500 ) ;
    - both_held ( combine X ) ( capture_q D ) + USE SIGNAL
      + ROUTED Metal2 ( 21000 19500 ) ( 21000 23500 )
      NEW Metal2 ( 21000 23500 ) ( 11000 23500 ) ;
    - q_held ( capture_q Q ) ( output_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 20500 24000 ) ( 22000 24000 ) ;
    - q ( output_buffer X ) ( PIN q ) + USE SIGNAL
      + ROUTED Metal4 ( 23000 24000 ) ( 23000 27000 )
      NEW Metal4 ( 22000 27000 ) ( 22000 29880 ) ;
    - reset_high ( reset_tie L_HI ) ( capture_0 RESET_B ) ( capture_1 RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 5500 5000 ) ( 5500 8000 ) ;
END NETS
END DESIGN
