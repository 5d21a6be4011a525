VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cdu_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1100.16 BY 1398.6 ;
  PIN clk_core
    DIRECTION INPUT ;
  END clk_core
END cdu_partition

END LIBRARY
