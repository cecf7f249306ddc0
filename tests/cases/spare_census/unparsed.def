VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 43200 ) ;
ROW ROW_0 asap7sc7p5t 0 5400 N DO 800 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 5400 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 5400 ) N ;
    - dispatch.lead\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
    - dispatch.ticks_seen\[0\]\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 5400 ) N ;
    - clkbuf_leaf_0_core_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 14000 5400 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 16000 5400 ) N ;
    - spare_pool_tie_0 TIELOx1_ASAP7_75t_L + FIXED ( 10000 8100 ) N ;
    - spare_pool_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 11000 8100 ) N ;
    - spare_pool_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 13000 8100 ) N ;
    - spare_pool_inv_2 INVx1_ASAP7_75t_L + FIXED ( 14000 8100 ) N ;
    - spare_pool_nand2_3 NAND2x1_ASAP7_75t_L
      + FIXED ( 20000 8100 ) N ;
    - spare_grid_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 36000 36000 ) N ;
    - spare_grid_0_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 36500 36000 ) N ;
    - spare_grid_0_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 38000 36000 ) N ;
    - spare_grid_0_tiehi_2 TIEHIx1_ASAP7_75t_L + FIXED ( 39000 36000 ) N ;
    - icg_0 ICGx1_ASAP7_75t_R + PLACED ( 16000 8100 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 21000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 22000 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( clkbuf_leaf_0_core_clk A ) ( icg_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 0 20000 ) ( 14400 * )
      NEW M3 ( 14400 20000 ) ( * 5535 )
      NEW M3 ( 14400 20000 ) VIA34 ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( dispatch.lead\[0\]$_SDFF_PP0_ CLK )
      ( dispatch.ticks_seen\[0\]\[0\]$_DFFE_PP_ CLK ) ( spare_pool_sdfh_0 CLK ) ( spare_grid_0_sdfh_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( dispatch.lead\[0\]$_SDFF_PP0_ SE ) ( dispatch.ticks_seen\[0\]\[0\]$_DFFE_PP_ SE )
      ( spare_pool_sdfh_0 SE ) ( spare_grid_0_sdfh_0 SE ) ( icg_0 SE ) + USE SIGNAL ;
    - chain_0 ( dispatch.lead\[0\]$_SDFF_PP0_ QN ) ( spare_pool_sdfh_0 SI ) + USE SIGNAL ;
    - chain_1 ( spare_pool_sdfh_0 QN ) spare_grid_0_sdfh_0 SI + USE SIGNAL ;
    - chain_2 ( spare_grid_0_sdfh_0 QN ) ( _1_ A ) ( spare_grid_0_nand2_1 A ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( _1_ Y ) + USE SIGNAL ;
    - spare_pool_tie_0_low ( spare_pool_tie_0 L ) ( spare_pool_sdfh_0 D ) ( spare_pool_nand2_1 A ) ( spare_pool_nand2_1 B )
      ( spare_pool_inv_2 A ) ( spare_pool_nand2_3 A ) ( spare_pool_nand2_3 B ) ( icg_0 ENA ) + USE SIGNAL ;
    - spare_grid_0_tie_low ( spare_grid_0_tie L ) ( spare_grid_0_sdfh_0 D ) ( spare_grid_0_nand2_1 B ) + USE SIGNAL ;
    - spare_pool_inv_2_open ( spare_pool_inv_2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
