VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wrp_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 500 BY 250 ;
END wrp_lane

END LIBRARY
