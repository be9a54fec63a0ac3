VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;

NONDEFAULTRULES 1 ;
    - clock_trunk_2w2s
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 9 ;
    - u_pad_core_clk sg13g2_IOPadIn + PLACED ( 0 300000 ) E ;
    - clkroot sg13g2_buf_8 + PLACED ( 200000 300000 ) N ;
    - clktrunk sg13g2_buf_8 + PLACED ( 300000 300000 ) N ;
    - clkbranch sg13g2_buf_8 + PLACED ( 400000 300000 ) N ;
    - clkleaf_0 sg13g2_buf_4 + PLACED ( 450000 200000 ) N ;
    - clkleaf_1 sg13g2_buf_4 + PLACED ( 450000 400000 ) N ;
    - reg_0 sg13g2_dfrbpq_1 + PLACED ( 500000 200000 ) N ;
    - reg_1 sg13g2_dfrbpq_1 + PLACED ( 500000 400000 ) N ;
    - diode_0 sg13g2_antennanp + PLACED ( 250000 300000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) + USE CLOCK ;
    - core_clk_core ( u_pad_core_clk p2c ) ( clkroot A ) ( diode_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk_2w2s
      + ROUTED Metal2 ( 180000 300500 ) ( 180000 301000 )
      NEW Metal2 ( 180000 301000 ) ( 200500 301000 ) ;
    - clknet_root ( clkroot X ) ( clktrunk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk_2w2s
      + ROUTED Metal2 ( 203000 301000 ) ( 300500 301000 ) ;
    - clknet_trunk ( clktrunk X ) ( clkbranch A ) + USE CLOCK + NONDEFAULTRULE clock_trunk_2w2s
      + ROUTED Metal2 ( 303000 301000 ) ( 400500 301000 ) ;
    - clknet_branch ( clkbranch X ) ( clkleaf_0 A ) ( clkleaf_1 A ) + USE CLOCK
      + ROUTED Metal2 ( 403000 301000 ) ( 403000 200500 )
      NEW Metal2 ( 403000 301000 ) ( 403000 400500 ) ;
    - clknet_leaf_0 ( clkleaf_0 X ) ( reg_0 CLK ) + USE CLOCK ;
    - clknet_leaf_1 ( clkleaf_1 X ) ( reg_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
