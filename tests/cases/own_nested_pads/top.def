VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kratie_mro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 342360 228420 ) ;
COMPONENTS 1 ;
    - u_part0 mro_part + FIXED ( 60480 3510 ) FS ;
END COMPONENTS
END DESIGN
