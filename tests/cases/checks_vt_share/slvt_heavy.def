# ------------------------------------------------------------------------------
# slvt_heavy.def   Three SLVT cells of five
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_a.stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_a.stage\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - _001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 2484 0 ) N ;
    - _003_ BUFx2_ASAP7_75t_L
      + PLACED ( 2700 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 3240 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3348 0 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3402 0 ) N ;
END COMPONENTS
END DESIGN
