VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdl_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900000 2900000 ) ;
ROW ROW_0 CoreSite 330000 330000 N DO 4625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 330000 2546220 N DO 3083 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_pad_adc_a_0.u_io sg13g2_IOPadIn + FIXED ( 0 1000000 ) E ;
    - u_pad_adc_b_0.u_io sg13g2_IOPadIn + FIXED ( 2720000 1000000 ) W ;
END COMPONENTS
PINS 2 ;
    - adc_a[0] + NET adc_a[0] + DIRECTION INPUT + USE SIGNAL ;
    - adc_b[0] + NET adc_b[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal1 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal2 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal3 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal4 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal5 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - adc_a[0] ( PIN adc_a[0] ) ( u_pad_adc_a_0.u_io pad ) + USE SIGNAL ;
    - adc_b[0] ( PIN adc_b[0] ) ( u_pad_adc_b_0.u_io pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
