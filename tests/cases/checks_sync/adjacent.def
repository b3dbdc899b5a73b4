# ------------------------------------------------------------------------------
# adjacent.def     Both synchronizers placed pairwise side by side
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_sync_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_data_sync.meta$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_data_sync.q$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_reset_sync.meta$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - u_reset_sync.meta$_DFF_PN0__12 TIEHIx1_ASAP7_75t_R + PLACED ( 9720 810 ) FS ;
    - u_reset_sync.settled$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
