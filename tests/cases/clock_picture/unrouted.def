# Bad input of make test-clock-picture: the trunk and a tap as the clock tree stage leaves them, not routed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - clk_trunk_hub sg13g2_buf_16 + PLACED ( 20160 18900 ) N ;
    - clk_tap_hub sg13g2_buf_16 + PLACED ( 40320 18900 ) N ;
    - reg sg13g2_dfrbp_1 + PLACED ( 60480 18900 ) N ;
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
NETS 4 ;
    - clk ( PIN clk ) ( clk_trunk_hub A ) + USE CLOCK ;
    - clk_trunk_hub ( clk_trunk_hub X ) ( clk_tap_hub A ) + USE CLOCK ;
    - clk_tap_hub ( clk_tap_hub X ) ( reg CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
