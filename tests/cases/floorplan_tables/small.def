VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 43200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 42930 N DO 800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - sram\[0\].macro fakeram7_128x64 + FIXED ( 0 21600 ) FN ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 30000 270 ) FS ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -21600 ) ( 800 21600 )
        + FIXED ( 27600 21600 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 10000 ) N ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 250 9000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 27600 0 ) ( 27600 43200 )
      NEW M9 1600 + SHAPE STRIPE ( 37600 0 ) ( 37600 43200 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 43200 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 24000 0 ) ( 24000 43200 )
      NEW M9 1600 + SHAPE STRIPE ( 34000 0 ) ( 34000 43200 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 43200 0 ) ;
END SPECIALNETS
END DESIGN
