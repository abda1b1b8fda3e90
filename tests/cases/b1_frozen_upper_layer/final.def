VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - load INVx2_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - spare_i000_and2 AND2x2_ASAP7_75t_R + FIRM ( 4320 0 ) N ;
    - spare_i000_tie TIELOx1_ASAP7_75t_R + FIRM ( 5400 0 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 ) ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( driver A ) + USE SIGNAL
      + ROUTED M7 ( 0 5000 ) ( 1200 * ) VIA67
      NEW M6 ( 1200 5000 ) ( * 200 ) VIA56 ;
    - mid ( driver Y ) ( load A ) ( spare_i000_and2 A ) + USE SIGNAL
      + ROUTED M2 ( 1300 200 ) ( 8700 * )
      NEW M7 ( 4400 200 ) ( * 900 )
      NEW M3 ( 4400 200 ) ( * 300 ) VIA23 ;
    - spare_i000_tie_lo ( spare_i000_tie L ) ( spare_i000_and2 B ) + USE SIGNAL
      + ROUTED M2 ( 4400 300 ) ( 5500 * ) ;
END NETS
END DESIGN
