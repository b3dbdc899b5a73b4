VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 21 ;
    - core_mux OA222x2_ASAP7_75t_SL + PLACED ( 10000 2000 ) N ;
    - apb_mux OA222x2_ASAP7_75t_SL + PLACED ( 5000 2000 ) N ;
    - clkbuf_0 BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 20000 10000 ) N ;
    - clkbuf_1 BUFx8_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 80000 80000 ) FS ;
    - u_gate_ctx.u_icg ICGx4_ASAP7_75t_SL + PLACED ( 30000 30000 ) N ;
    - clkbuf_gated BUFx8_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 41000 40000 ) N ;
    - u_ctx.entry\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL + PLACED ( 40000 40000 ) N ;
    - u_qm.count$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL + PLACED ( 80500 80000 ) N ;
    - clkinv_0 INVx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 6000 30000 ) N ;
    - clkinv_1 INVx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 10000 60000 ) FS ;
    - u_regfile.timeout$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 12000 62000 ) N ;
    - spare_g000_flop DFFASRHQNx1_ASAP7_75t_R + PLACED ( 42000 41000 ) N ;
    - spare_g000_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 43000 41000 ) N ;
    - spare_g000_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 44000 41000 ) N ;
    - spare_g000_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 44500 41000 ) N ;
    - spare_g001_flop DFFASRHQNx1_ASAP7_75t_R + PLACED ( 13000 63000 ) FS ;
    - spare_g001_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 14000 63000 ) FS ;
    - spare_g001_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 15000 63000 ) FS ;
    - spare_g001_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 15500 63000 ) FS ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 54 0 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 7000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 ) ;
END SPECIALNETS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( core_mux B2 ) ( core_mux C2 ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( apb_mux B2 ) ( apb_mux C2 ) + USE CLOCK ;
    - scan_clk ( PIN scan_clk ) ( core_mux A2 ) ( core_mux C1 ) ( apb_mux A2 ) ( apb_mux C1 ) + USE SIGNAL ;
    - u_core_clock_mux.clk_out ( core_mux Y ) ( clkbuf_0 A )
      ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M2 ( 10000 2000 ) ( 20000 * )
      NEW M3 ( 20000 2000 ) ( * 10000 )
      NEW M3 ( 20000 10000 ) ( 80000 * ) ;
    - clknet_0 ( clkbuf_0 Y ) ( u_gate_ctx.u_icg CLK ) + USE CLOCK
      + ROUTED M3 ( 20000 10000 ) ( * 30000 ) ;
    - clknet_1 ( clkbuf_1 Y ) ( u_qm.count$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - gclk ( u_gate_ctx.u_icg GCLK ) ( clkbuf_gated A ) + USE CLOCK ;
    - gclk_leaf ( clkbuf_gated Y ) ( u_ctx.entry\[0\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - u_apb_clock_mux.clk_out ( apb_mux Y ) ( clkinv_0 A ) + USE CLOCK ;
    - pclk_inverted ( clkinv_0 Y ) ( clkinv_1 A ) + USE CLOCK ;
    - pclk_leaf ( clkinv_1 Y ) ( u_regfile.timeout$_DFFE_PP_ CLK ) + USE CLOCK ;
    - spare_g000_high ( spare_g000_tie_high H ) ( spare_g000_flop SETN ) + USE SIGNAL ;
    - spare_g000_low ( spare_g000_tie_low L ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B )
      ( spare_g000_flop CLK ) ( spare_g000_flop D ) ( spare_g000_flop RESETN ) + USE SIGNAL ;
    - spare_g001_high ( spare_g001_tie_high H ) ( spare_g001_flop SETN ) + USE SIGNAL ;
    - spare_g001_low ( spare_g001_tie_low L ) ( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B )
      ( spare_g001_flop CLK ) ( spare_g001_flop D ) ( spare_g001_flop RESETN ) + USE SIGNAL ;
END NETS
END DESIGN
