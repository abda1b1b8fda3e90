VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mro_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104760 104760 ) ;
COMPONENTS 1 ;
    - u_oq_2 fakeregfile_128x64 + FIXED ( 27440 70032 ) FN ;
END COMPONENTS
END DESIGN
