VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 6 ;
    - v12 + VIARULE v12_rule + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 4 ;
    - v23 + VIARULE v23_rule + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 4 ;
    - v34 + VIARULE v34_rule + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4 + CUTSPACING 220 220 + ENCLOSURE 50 5 5 50 + ROWCOL 1 4 ;
    - v45 + VIARULE v45_rule + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 4 ;
    - v56 + VIARULE v56_rule + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 610 420 + ROWCOL 1 2 ;
    - v67 + VIARULE v67_rule + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 500 500 500 500 + ROWCOL 2 2 ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 5000 + SHAPE RING ( 10000 10000 ) ( 190000 10000 )
      NEW TopMetal1 5000 + SHAPE RING ( 10000 10000 ) ( 10000 190000 )
      NEW TopMetal1 0 + SHAPE RING ( 10000 10000 ) v67
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 50000 ) ( 190000 50000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 50000 ) v12
      NEW Metal2 0 + SHAPE STRIPE ( 10000 50000 ) v23
      NEW Metal3 0 + SHAPE STRIPE ( 10000 50000 ) v34
      NEW Metal4 0 + SHAPE STRIPE ( 10000 50000 ) v45
      NEW Metal5 0 + SHAPE STRIPE ( 10000 50000 ) v56 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 5000 + SHAPE RING ( 30000 30000 ) ( 190000 30000 )
      NEW TopMetal1 5000 + SHAPE RING ( 30000 30000 ) ( 30000 190000 )
      NEW TopMetal1 0 + SHAPE RING ( 30000 30000 ) v67
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 30000 70000 ) ( 190000 70000 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 70000 ) v12
      NEW Metal2 0 + SHAPE STRIPE ( 30000 70000 ) v23
      NEW Metal3 0 + SHAPE STRIPE ( 30000 70000 ) v34
      NEW Metal4 0 + SHAPE STRIPE ( 30000 70000 ) v45
      NEW Metal5 0 + SHAPE STRIPE ( 30000 70000 ) v56 ;
END SPECIALNETS
END DESIGN
