# ===========================================================================
# slvt_excess.def  Final layout with a third of its cells SLVT
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_excess ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 4000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1350 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 1350 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 1188 1350 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1296 1350 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2646 1350 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3996 1350 ) N ;
    - gate_1 NOR2x1_ASAP7_75t_SL + PLACED ( 4320 1350 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4644 1350 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 4914 1350 ) N ;
END COMPONENTS
END DESIGN
