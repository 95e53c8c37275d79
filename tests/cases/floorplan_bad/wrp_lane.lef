# Outline of a warp lane, enough to place the bad floorplan of the top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wrp_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN wrp_lane 0 0 ;
  SIZE 1080 BY 540 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 540 0 540.2 0.52 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
      RECT 0 0 1080 540 ;
    LAYER Metal2 ;
      RECT 0 1 1080 540 ;
    LAYER Metal3 ;
      RECT 0 0 1080 540 ;
    LAYER Metal4 ;
      RECT 0 0 1080 540 ;
    LAYER Metal5 ;
      RECT 0 0 1080 540 ;
  END
END wrp_lane

END LIBRARY
