VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1015360 1015120 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 1003680 FS DO 2100 BY 1 STEP 480 0 ;
TRACKS X 480 DO 2115 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 2416 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 2115 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 2416 STEP 420 LAYER Metal2 ;
TRACKS X 500 DO 2030 STEP 500 LAYER Metal3 ;
TRACKS Y 500 DO 2030 STEP 500 LAYER Metal3 ;
TRACKS X 480 DO 2115 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 2416 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 2115 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 2416 STEP 420 LAYER Metal5 ;
COMPONENTS 10 ;
    - u_mem_whv.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 48000 600000 ) N ;
    - u_mem_wvh.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 48000 400000 ) N ;
    - u_mem_pow.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 243000 ) N ;
    - chain0_first sg13g2_sdfrbpq_1 + PLACED ( 800160 30240 ) N ;
    - chain0_last sg13g2_sdfrbpq_1 + PLACED ( 820320 30240 ) N ;
    - loose sg13g2_sdfrbpq_1 + PLACED ( 840480 30240 ) N ;
    - chain0_gate sg13g2_and2_1 + PLACED ( 860640 30240 ) N ;
    - fail_hv sg13g2_dfrbpq_1 + PLACED ( 400320 60480 ) N ;
    - fail_vh sg13g2_dfrbpq_1 + PLACED ( 420480 60480 ) N ;
    - fail_pow sg13g2_dfrbpq_1 + PLACED ( 440640 60480 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -105 ) ( 1000 105 )
        + FIXED ( 0 507360 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 0 ) ( 105 1000 )
        + FIXED ( 900000 0 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 0 ) ( 105 1000 )
        + FIXED ( 100320 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -105 0 ) ( 105 1000 )
        + FIXED ( 600000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 0 ) ( 105 1000 )
        + FIXED ( 603360 0 ) N ;
    - bist_fail[1] + NET bist_fail[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 0 ) ( 105 1000 )
        + FIXED ( 700320 0 ) N ;
    - bist_fail[3] + NET bist_fail[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 0 ) ( 105 1000 )
        + FIXED ( 703680 0 ) N ;
    - bist_fail[5] + NET bist_fail[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -105 0 ) ( 105 1000 )
        + FIXED ( 707040 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 500000 500000 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( chain0_first CLK ) ( chain0_last CLK ) ( loose CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SCD ) + USE SIGNAL ;
    - link0 ( chain0_first Q ) ( chain0_last SCD ) + USE SIGNAL ;
    - tail0 ( chain0_last Q ) ( chain0_gate A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_gate X ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( loose Q ) + USE SIGNAL ;
    - read_hv ( u_mem_whv.u_macro B_DOUT[0] ) ( fail_hv D ) + USE SIGNAL ;
    - read_vh ( u_mem_wvh.u_macro B_DOUT[0] ) ( fail_vh D ) + USE SIGNAL ;
    - read_pow ( u_mem_pow.u_macro B_DOUT[0] ) ( fail_pow D ) + USE SIGNAL ;
    - bist_fail[1] ( PIN bist_fail[1] ) ( fail_hv Q ) + USE SIGNAL ;
    - bist_fail[3] ( PIN bist_fail[3] ) ( fail_vh Q ) + USE SIGNAL ;
    - bist_fail[5] ( PIN bist_fail[5] ) ( fail_pow Q ) + USE SIGNAL ;
END NETS
END DESIGN
