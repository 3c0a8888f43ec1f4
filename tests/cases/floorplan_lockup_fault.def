VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN azimuthal_integrator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 CoreSite 6720 7560 N DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_reg_reset.stage_n sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_lockup_0_0 sg13g2_dllrq_1 + PLACED ( 120000 100000 ) N ;
    - flop_core sg13g2_sdfrbpq_1 + PLACED ( 140000 100000 ) N ;
END COMPONENTS
PINS 6 ;
    - reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1400000 360 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1420000 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1440000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1460000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1480000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1520000 360 ) N ;
END PINS
NETS 8 ;
    - reg_rst_n ( PIN reg_rst_n ) ( u_reg_reset.stage_n D ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( u_reg_reset.stage_n CLK ) ( scan_lockup_0_0 GATE_N ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( flop_core CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reg_reset.stage_n SCE ) ( flop_core SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reg_reset.stage_n SCD ) + USE SIGNAL ;
    - stage_q ( u_reg_reset.stage_n Q ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - lockup_q ( scan_lockup_0_0 Q ) ( flop_core SCD ) ( flop_core D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_core Q ) + USE SIGNAL ;
END NETS
END DESIGN
