# ===========================================================================
# scan_broken_chain.def  Sixteen short chains, two of them faulty
# ===========================================================================
# Chain 0 has a functional inverter on a scan net, chain 1 a repair buffer
# and a hold buffer, chain 2 a lockup latch and chain 3 a synchronizer pair,
# all of them sound. Chain 5 runs through a NAND gate, and in chain 7 a
# lockup latch follows a synchronizer first stage.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pasubio_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 26000 ) ;
COMPONENTS 38 ;
- chain0_first SDFHx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
- chain0_second SDFHx1_ASAP7_75t_R + PLACED ( 1000 3240 ) N ;
- chain1_first SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- chain1_second SDFHx1_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
- chain2_first SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
- chain2_second SDFHx1_ASAP7_75t_R + PLACED ( 3000 3240 ) N ;
- chain4_first SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
- chain4_second SDFHx1_ASAP7_75t_R + PLACED ( 5000 3240 ) N ;
- chain5_first SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
- chain5_second SDFHx1_ASAP7_75t_R + PLACED ( 6000 3240 ) N ;
- chain6_first SDFHx1_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
- chain6_second SDFHx1_ASAP7_75t_R + PLACED ( 7000 3240 ) N ;
- chain8_first SDFHx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
- chain8_second SDFHx1_ASAP7_75t_R + PLACED ( 9000 3240 ) N ;
- chain9_first SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
- chain9_second SDFHx1_ASAP7_75t_R + PLACED ( 10000 3240 ) N ;
- chain10_first SDFHx1_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
- chain10_second SDFHx1_ASAP7_75t_R + PLACED ( 11000 3240 ) N ;
- chain11_first SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
- chain11_second SDFHx1_ASAP7_75t_R + PLACED ( 12000 3240 ) N ;
- chain12_first SDFHx1_ASAP7_75t_R + PLACED ( 13000 2160 ) N ;
- chain12_second SDFHx1_ASAP7_75t_R + PLACED ( 13000 3240 ) N ;
- chain13_first SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
- chain13_second SDFHx1_ASAP7_75t_R + PLACED ( 14000 3240 ) N ;
- chain14_first SDFHx1_ASAP7_75t_R + PLACED ( 15000 2160 ) N ;
- chain14_second SDFHx1_ASAP7_75t_R + PLACED ( 15000 3240 ) N ;
- chain15_first SDFHx1_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
- chain15_second SDFHx1_ASAP7_75t_R + PLACED ( 16000 3240 ) N ;
- u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
- u_sync.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 4000 3240 ) N ;
- u_rst.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
- u_rst.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 8000 3240 ) N ;
- u_logic_inverter INVx1_ASAP7_75t_R + PLACED ( 1000 4320 ) N ;
- u_logic_nand NAND2xp33_ASAP7_75t_R + PLACED ( 6000 4320 ) N ;
- repair_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
- hold_buffer HB1xp67_ASAP7_75t_R + PLACED ( 2000 5400 ) N ;
- scan_lockup_2 DLLx1_ASAP7_75t_R + PLACED ( 3000 4320 ) N ;
- scan_lockup_7 DLLx1_ASAP7_75t_R + PLACED ( 8000 4320 ) N ;
END COMPONENTS
PINS 32 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 54 ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_first SI ) ;
- chain4_link ( chain4_first QN ) ( chain4_second SI ) ;
- scan_out[4] ( chain4_second QN ) ( PIN scan_out[4] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_first SI ) ;
- chain6_link ( chain6_first QN ) ( chain6_second SI ) ;
- scan_out[6] ( chain6_second QN ) ( PIN scan_out[6] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( chain8_first SI ) ;
- chain8_link ( chain8_first QN ) ( chain8_second SI ) ;
- scan_out[8] ( chain8_second QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( chain9_first SI ) ;
- chain9_link ( chain9_first QN ) ( chain9_second SI ) ;
- scan_out[9] ( chain9_second QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( chain10_first SI ) ;
- chain10_link ( chain10_first QN ) ( chain10_second SI ) ;
- scan_out[10] ( chain10_second QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( chain11_first SI ) ;
- chain11_link ( chain11_first QN ) ( chain11_second SI ) ;
- scan_out[11] ( chain11_second QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( chain12_first SI ) ;
- chain12_link ( chain12_first QN ) ( chain12_second SI ) ;
- scan_out[12] ( chain12_second QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( chain13_first SI ) ;
- chain13_link ( chain13_first QN ) ( chain13_second SI ) ;
- scan_out[13] ( chain13_second QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( chain14_first SI ) ;
- chain14_link ( chain14_first QN ) ( chain14_second SI ) ;
- scan_out[14] ( chain14_second QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( chain15_first SI ) ;
- chain15_link ( chain15_first QN ) ( chain15_second SI ) ;
- scan_out[15] ( chain15_second QN ) ( PIN scan_out[15] ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) ;
- chain0_link ( u_logic_inverter A ) ( chain0_first QN ) ( chain0_second SI ) ;
- scan_out[0] ( chain0_second QN ) ( PIN scan_out[0] ) ;
- logic_inverted ( u_logic_inverter Y ) ( u_logic_nand B ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) ;
- chain1_link ( chain1_first QN ) ( repair_buffer A ) ;
- chain1_buffered ( repair_buffer Y ) ( hold_buffer A ) ( chain4_first D ) ;
- chain1_held ( hold_buffer Y ) ( chain1_second SI ) ;
- scan_out[1] ( chain1_second QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_first SI ) ;
- chain2_link ( chain2_first QN ) ( scan_lockup_2 D ) ;
- chain2_latched ( scan_lockup_2 Q ) ( chain2_second SI ) ;
- scan_out[2] ( chain2_second QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_sync.stage1 SI ) ;
- sync_link ( u_sync.stage1 QN ) ( u_sync.stage2 SI ) ( u_sync.stage2 D ) ;
- scan_out[3] ( u_sync.stage2 QN ) ( PIN scan_out[3] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_first SI ) ;
- chain5_link ( chain5_first QN ) ( u_logic_nand A ) ;
- logic_out ( u_logic_nand Y ) ( chain5_second SI ) ;
- scan_out[5] ( chain5_second QN ) ( PIN scan_out[5] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_rst.stage1 SI ) ;
- rst_link ( u_rst.stage1 QN ) ( scan_lockup_7 D ) ( u_rst.stage2 D ) ;
- rst_latched ( scan_lockup_7 Q ) ( u_rst.stage2 SI ) ;
- scan_out[7] ( u_rst.stage2 QN ) ( PIN scan_out[7] ) ;
END NETS
END DESIGN
