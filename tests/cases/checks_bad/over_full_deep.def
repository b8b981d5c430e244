VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over_full_deep ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 470000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 370440 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 374220 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 446040 N DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 17760 22680 ) N ;
    - u_buffer sg13g2_buf_4 + PLACED ( 10080 11340 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 10080 15120 ) FS ;
    - FILLER_1 sg13g2_decap_8 + PLACED ( 14080 15120 ) FS ;
END COMPONENTS
END DESIGN
