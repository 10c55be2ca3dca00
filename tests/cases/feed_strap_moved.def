VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_strap_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114210 148473 ) ;
ROW ROW_0 asap7sc7p5t 1080 1350 FS DO 2075 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 146610 N DO 2075 BY 1 STEP 54 0 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1800 + SHAPE STRIPE ( 15000 1341 ) ( 15000 146889 )
      NEW M9 1800 + SHAPE STRIPE ( 78000 1341 ) ( 78000 146889 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1800 + SHAPE STRIPE ( 45000 1341 ) ( 45000 146889 )
      NEW M9 1800 + SHAPE STRIPE ( 105000 1341 ) ( 105000 146889 ) ;
END SPECIALNETS
END DESIGN
