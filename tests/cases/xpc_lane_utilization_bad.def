VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1115520 1015120 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2300 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 1003680 FS DO 2300 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_mem_whv.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 48000 600000 ) N ;
    - u_mem_wvh.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 48000 400000 ) N ;
    - u_mem_pow.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 48000 200000 ) N ;
    - chain0_first sg13g2_sdfrbpq_1 + PLACED ( 800160 30240 ) N ;
    - chain0_last sg13g2_sdfrbpq_1 + PLACED ( 820320 30240 ) N ;
    - loose sg13g2_sdfrbpq_1 + PLACED ( 840480 30240 ) N ;
    - chain0_gate sg13g2_and2_1 + PLACED ( 860640 30240 ) N ;
    - fail_hv sg13g2_dfrbpq_1 + PLACED ( 400320 60480 ) N ;
    - fail_vh sg13g2_dfrbpq_1 + PLACED ( 420480 60480 ) N ;
    - fail_pow sg13g2_dfrbpq_1 + PLACED ( 440640 60480 ) N ;
    - late_buffer sg13g2_buf_4 ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 7680 7560 ) N ;
END COMPONENTS
END DESIGN
