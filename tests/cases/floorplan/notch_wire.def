VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdl_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900000 2900000 ) ;
ROW ROW_0 CoreSite 330000 330000 N DO 4625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 330000 2546220 N DO 3083 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_core.u_driver sg13g2_inv_1 + PLACED ( 1500000 1990000 ) N ;
    - u_core.u_load sg13g2_inv_1 + PLACED ( 1700000 1500000 ) N ;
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
    - u_core.detour ( u_core.u_driver Y ) ( u_core.u_load A )
      + ROUTED Metal3 ( 1500000 2000000 ) ( 2300000 2000000 ) via3_4
      NEW Metal4 ( 2300000 2000000 ) ( 2300000 1500000 ) ;
END NETS
END DESIGN
