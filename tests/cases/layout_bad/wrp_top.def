VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wrp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 700000 ) ;

COMPONENTS 4 ;
- u_lane0 wrp_lane + PLACED ( 100000 420000 ) N ;
- u_lane1 wrp_lane + PLACED ( 660000 420000 ) N ;
- u_lane2 wrp_lane + PLACED ( 100000 30000 ) FS ;
- u_lane3 wrp_lane + PLACED ( 620000 30000 ) FS ;
END COMPONENTS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 350000 ) ( 1400000 350000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 0 200000 ) ( 1400000 200000 )
    NEW TopMetal2 4800 + SHAPE STRIPE ( 0 300000 ) ( 1400000 300000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 100000 100000 ) ( 140000 100000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 4800 + SHAPE STRIPE ( 0 342600 ) ( 1400000 342600 )
    NEW TopMetal2 4800 + SHAPE STRIPE ( 0 189600 ) ( 1400000 189600 )
    NEW TopMetal2 4800 + SHAPE STRIPE ( 0 293200 ) ( 1400000 293200 )
    NEW TopMetal2 4800 + SHAPE STRIPE ( 0 92600 ) ( 1400000 92600 ) ;
END SPECIALNETS

END DESIGN
