# ------------------------------------------------------------------------------
# too_many.def     Hold buffers at 17% of cell area
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN too_many ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_a.stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_a.stage\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_ctx.hold_bitmap\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 3510 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3672 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3942 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4158 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 4428 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4536 0 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
