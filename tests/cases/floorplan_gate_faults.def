VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN azimuthal_integrator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 CoreSite 6720 7560 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 6720 1988660 FS DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - g_lane\[0\].u_lane.u_signal_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 400000 1600000 ) E + HALO 5000 5000 5000 5000 ;
    - g_lane\[0\].u_lane.u_weight_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1200000 800000 ) FS ;
    - u_merge.u_merged_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1500000 900000 ) N + HALO 5000 5000 5000 5000 ;
    - flop_plain sg13g2_dfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - flop_scan sg13g2_sdfrbpq_1 + PLACED ( 120000 100000 ) N ;
    - gate_tied sg13g2_slgcp_1 + PLACED ( 140000 100000 ) N ;
    - tie_low sg13g2_tielo + PLACED ( 160000 100000 ) N ;
END COMPONENTS
PINS 5 ;
    - s_pix_tdata[0] + NET s_pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 1999640 ) N ;
    - m_prof_tvalid + NET m_prof_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2999640 300000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -900 -900 ) ( 900 900 )
        + PLACED ( 1500000 900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1480000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1520000 360 ) N ;
END PINS
NETS 5 ;
    - scan_en ( PIN scan_en ) ( flop_scan SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - test_enable ( tie_low L_LO ) ( gate_tied SCE ) + USE SIGNAL ;
    - m_prof_tvalid ( PIN m_prof_tvalid ) ( flop_scan Q ) ( flop_scan SCD ) + USE SIGNAL ;
END NETS
END DESIGN
