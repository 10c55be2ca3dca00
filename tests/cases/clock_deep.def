# ===========================================================================
# clock_deep.def  Clock reaching one flip-flop through six delay cells
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_deep ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 4000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1350 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop_early SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - flop_late SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - delay_1 HB4xp67_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - delay_2 HB4xp67_ASAP7_75t_R + PLACED ( 4860 1350 ) N ;
    - delay_3 HB4xp67_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - delay_4 HB4xp67_ASAP7_75t_R + PLACED ( 5940 1350 ) N ;
    - delay_5 HB4xp67_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - delay_6 HB4xp67_ASAP7_75t_R + PLACED ( 7020 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1500 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( flop_early CLK ) ( delay_1 A ) + USE CLOCK ;
    - clock_1 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
    - clock_2 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
    - clock_3 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
    - clock_4 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
    - clock_5 ( delay_5 Y ) ( delay_6 A ) + USE CLOCK ;
    - clock_6 ( delay_6 Y ) ( flop_late CLK ) + USE CLOCK ;
END NETS
END DESIGN
