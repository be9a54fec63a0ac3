VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 7 ;
    - clkroot sg13g2_buf_8 + PLACED ( 100000 100000 ) N ;
    - clkbuf_a sg13g2_buf_4 + PLACED ( 150000 60000 ) N ;
    - clkbuf_b sg13g2_buf_4 + PLACED ( 150000 140000 ) N ;
    - reg_0 sg13g2_dfrbpq_1 + PLACED ( 200000 40000 ) N ;
    - reg_1 sg13g2_dfrbpq_1 + PLACED ( 200000 80000 ) N ;
    - reg_2 sg13g2_dfrbpq_1 + PLACED ( 200000 120000 ) N ;
    - reg_3 sg13g2_dfrbpq_1 + PLACED ( 200000 160000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PLACED ( 0 100000 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clkroot A ) + USE CLOCK ;
    - clknet_root ( clkroot X ) ( clkbuf_a A ) ( clkbuf_b A ) + USE CLOCK ;
    - clknet_a ( clkbuf_a X ) ( reg_0 CLK ) ( reg_1 CLK ) + USE CLOCK ;
    - clknet_b ( clkbuf_b X ) ( reg_2 CLK ) ( reg_3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
