VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 40500 ) ;
COMPONENTS 3 ;
    - u_oq\[0\].u_macro fakeregfile_128x64 + FIXED ( 1080 3240 ) FN ;
    - u_oq\[1\].u_macro fakeregfile_128x64 + FIXED ( 20800 3240 ) FN ;
    - head_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 15120 250 ) N ;
    - rel_valid + NET rel_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 29990 20160 ) N ;
END PINS
END DESIGN
