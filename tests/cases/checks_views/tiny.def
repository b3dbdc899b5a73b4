VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 13000 ) ;
COMPONENTS 4 ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_flop\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 2430 ) FS ;
    - TAP_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2700 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + LAYER M9 ( 2400 -4000 ) ( 4000 4000 )
        + FIXED ( 5000 6500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6500 ) N ;
    - q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 9958 6500 ) N ;
END PINS
END DESIGN
