# Bad input of make test-clock-picture: a clk tree straight from the port, as before the trunk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 20160 18900 ) N ;
    - reg sg13g2_dfrbp_1 + PLACED ( 50400 18900 ) N ;
    - ring_reg sg13g2_dfrbp_1 + PLACED ( 50400 49140 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 20000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 50000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( reg CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
