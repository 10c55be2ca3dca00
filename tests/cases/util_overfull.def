# ===========================================================================
# util_overfull.def  Floorplan whose cells fill three quarters of the core
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 2000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1108 1000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2458 1000 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 3808 1000 ) N ;
    - gate_1 NOR2x1_ASAP7_75t_R + PLACED ( 4132 1000 ) N ;
    - buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 4456 1000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 6292 1000 ) N ;
END COMPONENTS
END DESIGN
