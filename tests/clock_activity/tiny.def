VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - clkbuf_0_clk_core BUFx2_ASAP7_75t_R ;
    - u_fifo.g_entry\[0\].u_gate.u_cell ICGx1_ASAP7_75t_R ;
    - u_fifo.g_entry\[0\].data\[0\]\$_DFF_P_ DFFHQNx1_ASAP7_75t_R ;
    - u_count.value\[0\]\$_DFF_P_ DFFHQNx1_ASAP7_75t_R ;
    - u_count.value\[1\]\$_DFF_P_ DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) ;
    - clknet_0 ( clkbuf_0_clk_core Y ) ( u_fifo.g_entry\[0\].u_gate.u_cell CLK ) ( u_count.value\[0\]\$_DFF_P_ CLK )
      ( u_count.value\[1\]\$_DFF_P_ CLK ) ;
    - gclk ( u_fifo.g_entry\[0\].u_gate.u_cell GCLK ) ( u_fifo.g_entry\[0\].data\[0\]\$_DFF_P_ CLK ) ;
    - enable ( PIN enable ) ( u_fifo.g_entry\[0\].u_gate.u_cell ENA ) ;
    - d ( PIN d ) ( u_fifo.g_entry\[0\].data\[0\]\$_DFF_P_ D ) ( u_count.value\[0\]\$_DFF_P_ D ) ;
    - n0 ( u_count.value\[0\]\$_DFF_P_ QN ) ( u_count.value\[1\]\$_DFF_P_ D ) ;
    - q ( PIN q ) ( u_count.value\[1\]\$_DFF_P_ QN ) ;
    - n1 ( u_fifo.g_entry\[0\].data\[0\]\$_DFF_P_ QN ) ;
END NETS
END DESIGN
