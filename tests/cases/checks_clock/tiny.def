# ------------------------------------------------------------------------------
# tiny.def         Three flops and one macro on a clock buffer
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1215 ) E ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) E ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 1215 ) W ;
END PINS
COMPONENTS 6 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_in.stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_mid.stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_out.stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - u_qm.u_desc_ram.u_ram fakeram7_256x32 + FIXED ( 20000 5000 ) N ;
END COMPONENTS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) ( u_out.stage$_DFF_P_ CLK ) + USE SIGNAL ;
    - clock_leaf ( clock_buffer Y ) ( u_in.stage$_DFF_P_ CLK ) ( u_mid.stage$_DFF_P_ CLK ) ( u_qm.u_desc_ram.u_ram clk ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( u_in.stage$_DFF_P_ D ) + USE SIGNAL ;
    - n1 ( u_in.stage$_DFF_P_ QN ) ( u_mid.stage$_DFF_P_ D ) + USE SIGNAL ;
    - n2 ( u_mid.stage$_DFF_P_ QN ) ( u_out.stage$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( u_out.stage$_DFF_P_ QN ) ( _001_ A ) + USE SIGNAL ;
    - q_out ( PIN q_out ) ( _001_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
