VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fxs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_deskew.u_bank0_pair0.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - u_core.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_core.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - u_core.r\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 4320 ) N ;
    - u_core.r\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 4320 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 21000 4320 ) N ;
    - rebuffer1 CKINVDCx5p33_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - scan_out_0_buffer BUFx2_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
    - scan_out_1_buffer BUFx2_ASAP7_75t_R + PLACED ( 24000 4320 ) N ;
    - _001_ INVx2_ASAP7_75t_L + PLACED ( 26000 2160 ) N ;
    - _002_ AND2x2_ASAP7_75t_SL + PLACED ( 27000 2160 ) N ;
    - _003_ NAND2x1_ASAP7_75t_R + PLACED ( 28000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 19000 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 29000 2160 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 29500 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 19000 4320 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 6252 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 7252 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 8252 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 9252 ) N ;
END PINS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.q\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M4 ( 96 6252 ) ( 20100 * ) ;
    - _010_ ( u_core.q\[0\]$_DFF_P_ QN ) ( u_core.q\[1\]$_DFF_P_ SI ) ( _001_ A ) + USE SIGNAL
      + ROUTED M2 ( 20500 2300 ) ( 22100 * )
      NEW M3 ( 22100 2300 ) ( * 2400 ) ;
    - _011_ ( u_core.q\[1\]$_DFF_P_ QN ) ( rebuffer1 A ) ( _002_ A ) + USE SIGNAL ;
    - _016_ ( rebuffer1 Y ) ( scan_out_0_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_0_buffer Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.r\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _012_ ( u_core.r\[0\]$_DFF_P_ QN ) ( hold1 A ) ( _003_ A ) + USE SIGNAL ;
    - _013_ ( hold1 Y ) ( u_core.r\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _014_ ( u_core.r\[1\]$_DFF_P_ QN ) ( scan_out_1_buffer A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_1_buffer Y ) + USE SIGNAL ;
    - _015_ ( _001_ Y ) ( _002_ B ) ( _003_ B ) + USE SIGNAL ;
END NETS
END DESIGN
