VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - clkbuf_0_core_clk sg13g2_buf_8 + PLACED ( 1000 3780 ) N ;
    - u_unit.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 6000 3780 ) N ;
    - u_unit.hold\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 12000 3780 ) N ;
    - u_unit._01_ sg13g2_mux2_1 + PLACED ( 20000 3780 ) N ;
    - u_unit.gated\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000 7560 ) FS ;
    - u_register.value\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 12000 7560 ) FS ;
    - u_register._02_ sg13g2_tielo + PLACED ( 24000 7560 ) FS ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 30000 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( u_unit.u_gate.u_cell CLK ) ( u_unit.hold\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - u_unit.gated_clk ( u_unit.u_gate.u_cell GCLK ) ( u_unit.gated\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( u_register.value\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - data ( PIN data ) ( u_unit._01_ A1 ) ( u_unit.gated\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - enable ( PIN enable ) ( u_unit._01_ S ) ( u_unit.u_gate.u_cell GATE ) + USE SIGNAL ;
    - u_unit.next ( u_unit._01_ X ) ( u_unit.hold\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - u_unit.held ( u_unit.hold\[0\]$_DFFE_PP_ Q ) ( u_unit._01_ A0 )
      ( u_register.value\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - result ( PIN result ) ( u_register.value\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - u_register.low ( u_register._02_ L_LO ) ( u_unit.u_gate.u_cell SCE ) + USE SIGNAL ;
END NETS
END DESIGN
