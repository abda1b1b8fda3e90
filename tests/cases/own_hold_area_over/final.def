VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 40500 ) ;
COMPONENTS 10 ;
    - u_oq\[0\].u_macro fakeregfile_128x64 + FIXED ( 20800 3240 ) N ;
    - TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - gate NAND2xp5_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1080 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5940 1080 ) N ;
    - FILLER_0_120 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 1080 ) N ;
    - FILLER_0_126 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6804 1080 ) N ;
END COMPONENTS
END DESIGN
