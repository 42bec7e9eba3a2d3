VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_current_density_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -4000 ) ( 1000 4000 )
        + FIXED ( 50000 94000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 4000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 98000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
