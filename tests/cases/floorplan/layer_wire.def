VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdl_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900000 2900000 ) ;
ROW ROW_0 CoreSite 330000 330000 N DO 4625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 330000 2546220 N DO 3083 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_core.u_driver sg13g2_buf_2 + PLACED ( 500000 500000 ) N ;
    - u_core.u_load sg13g2_inv_1 + PLACED ( 1500000 500000 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal1 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal2 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal3 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal4 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal5 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
END BLOCKAGES
NETS 1 ;
    - u_core.long_net ( u_core.u_driver X ) ( u_core.u_load A )
      + ROUTED Metal2 ( 502000 501000 ) ( 502000 520000 ) via2_3
      NEW Metal3 ( 502000 520000 ) ( 600000 520000 )
      NEW TopMetal1 ( 600000 520000 ) ( 1400000 520000 ) ;
END NETS
END DESIGN
