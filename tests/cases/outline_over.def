VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 16200 ) ;
VIAS 1 ;
    - via1_2_10800_18_1_300_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 300  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -8100 ) ( 800 8100 )
        + FIXED ( 2100 8100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5400 16170 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2100 0 ) ( 2100 16200 )
      NEW M5 120 + SHAPE STRIPE ( 300 270 ) ( 300 15930 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 10800 540 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 5400 540 ) via1_2_10800_18_1_300_36_36
      NEW M5 0 + SHAPE STRIPE ( 300 540 ) VIA45 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10800 0 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 5400 0 ) via1_2_10800_18_1_300_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10800 270 ) ;
END SPECIALNETS
END DESIGN
