# ===========================================================================
# holdbuf_excess.def  Routed block with a hold cell in every class
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holdbuf_excess ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1350 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1620 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) N ;
    - lane_capture SDFHx1_ASAP7_75t_R + PLACED ( 2000 1350 ) N ;
    - core_first SDFHx1_ASAP7_75t_R + PLACED ( 4000 1350 ) N ;
    - core_second SDFHx1_ASAP7_75t_R + PLACED ( 6000 1350 ) N ;
    - ctl_first SDFHx1_ASAP7_75t_R + PLACED ( 8000 1350 ) N ;
    - ctl_second SDFHx1_ASAP7_75t_R + PLACED ( 10000 1350 ) N ;
    - ctl_gate NAND2x1_ASAP7_75t_R + PLACED ( 12000 1350 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 14000 1350 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 16000 1350 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 2000 1620 ) FS ;
    - hold2 HB2xp67_ASAP7_75t_R + PLACED ( 4000 1620 ) FS ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 6000 1620 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 8000 1620 ) FS ;
    - hold5 HB3xp67_ASAP7_75t_R + PLACED ( 10000 1620 ) FS ;
    - hold6 HB1xp67_ASAP7_75t_R + PLACED ( 12000 1620 ) FS ;
    - hold7 HB2xp67_ASAP7_75t_R + PLACED ( 14000 1620 ) FS ;
    - u_mem fakeregfile_64x64 + FIXED ( 18000 2000 ) N ;
END COMPONENTS
PINS 6 ;
    - lane_clk0 + NET lane_clk0 + DIRECTION INPUT + USE SIGNAL ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - ctl_clk + NET ctl_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - phy_lane0_data[0] + NET phy_lane0_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - lane_clk0 ( PIN lane_clk0 ) ( lane_capture CLK ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( core_first CLK ) ( core_second CLK )
      ( u_mem wclk ) + USE CLOCK ;
    - ctl_clk ( PIN ctl_clk ) ( ctl_first CLK ) ( ctl_second CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( lane_capture SE ) ( core_first SE ) ( core_second SE )
      ( ctl_first SE ) ( ctl_second SE ) + USE SIGNAL ;
    - phy_lane0_data[0] ( PIN phy_lane0_data[0] ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( lane_capture D ) + USE SIGNAL
      + ROUTED M2 ( 2100 1400 ) ( 2300 * ) ;
    - lane_q ( lane_capture QN ) ( hold6 A ) + USE SIGNAL ;
    - net6 ( hold6 Y ) ( core_second SI ) + USE SIGNAL ;
    - core_first_q ( core_first QN ) ( hold2 A ) ( rebuffer1 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( u_mem wdata_in[0] ) + USE SIGNAL ;
    - core_buffered ( rebuffer1 Y ) ( ctl_gate A ) + USE SIGNAL ;
    - core_second_q ( core_second QN ) ( hold3 A ) + USE SIGNAL ;
    - net3 ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - pix_valid ( hold4 Y ) ( PIN pix_valid ) + USE SIGNAL ;
    - ctl_second_q ( ctl_second QN ) ( ctl_gate B ) + USE SIGNAL ;
    - gate_out ( ctl_gate Y ) ( hold5 A ) + USE SIGNAL ;
    - net5 ( hold5 Y ) ( ctl_first D ) + USE SIGNAL ;
    - ctl_first_q ( ctl_first QN ) ( hold7 A ) + USE SIGNAL ;
    - net7 ( hold7 Y ) ( ctl_second D ) + USE SIGNAL ;
END NETS
END DESIGN
