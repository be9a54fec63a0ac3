VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdl_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900000 2900000 ) ;
ROW ROW_0 CoreSite 330000 330000 N DO 4625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 330000 2546220 N DO 3083 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_core.u_inside_l sg13g2_inv_1 + PLACED ( 400000 400000 ) N ;
    - u_core.u_in_notch sg13g2_inv_1 + PLACED ( 2000000 2000000 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal1 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal2 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal3 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal4 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
    - LAYER Metal5 RECT ( 1810000 1810000 ) ( 2550000 2550000 ) ;
END BLOCKAGES
END DESIGN
