VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rseq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44320 57240 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 54810 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_buf.u_pay_bank0.u_ram fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - u_buf.u_pay_bank1.u_ram fakeram_256x128 + FIXED ( 25000 2160 ) N ;
    - u_ctx.wb_expected\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - u_ctx.wb_expected\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 41000 ) N ;
END COMPONENTS
PINS 2 ;
    - fab0_valid + NET fab0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 44320 30000 ) W ;
    - eg_ready + NET eg_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -18 0 ) ( 18 36 )
        + PLACED ( 44320 30000 ) W ;
END PINS
END DESIGN
