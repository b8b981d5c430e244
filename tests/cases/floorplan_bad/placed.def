# ==============================================================================
# placed.def                   Floorplan that breaks every target
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 20160 11340 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 15120 FS DO 4000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 995400 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 1979640 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- g_pair\[0\].u_pair.u_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 100800 1200000 ) N ;
- g_pair\[0\].u_pair.u_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 100800 800000 ) S ;
- g_pair\[1\].u_pair.u_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 1000320 800000 ) N ;
- g_pair\[1\].u_pair.u_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 1000320 1200000 ) FS ;
- u_tof.root\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 102000 995400 ) N ;
- u_tof._0100_ sg13g2_nand2_1 + PLACED ( 500000 11340 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -130 0 ) ( 130 260 ) + PLACED ( 100000 2000000 ) S ;
- s_data[0] + NET s_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -130 0 ) ( 130 260 ) + PLACED ( 600000 2000000 ) S ;
- p_valid + NET p_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -130 0 ) ( 130 260 ) + PLACED ( 0 1000000 ) E ;
- tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL + LAYER TopMetal2 ( -130 0 ) ( 130 260 ) + PLACED ( 1000000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 40000 + SHAPE STRIPE ( 500000 0 ) ( 500000 2000000 ) ;
END SPECIALNETS
NETS 2 ;
- clk ( PIN clk ) ( u_tof.root\[1\]$_DFF_PP0_ CLK ) ;
- s_data[0] ( PIN s_data[0] ) ( u_tof._0100_ A ) ;
END NETS
END DESIGN
