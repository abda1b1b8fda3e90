VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 80 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1890 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - flop_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - flop_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - flop_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - flop_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - flop_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - flop_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - flop_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - flop_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - flop_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - flop_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - flop_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
    - flop_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2970 ) N ;
    - flop_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - flop_40 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - flop_41 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - flop_42 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - flop_43 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - flop_44 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - flop_45 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - flop_46 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3510 ) N ;
    - flop_47 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3510 ) N ;
    - flop_48 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3510 ) N ;
    - flop_49 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3510 ) N ;
    - flop_50 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - flop_51 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3780 ) N ;
    - flop_52 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3780 ) N ;
    - flop_53 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3780 ) N ;
    - flop_54 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3780 ) N ;
    - flop_55 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 4050 ) N ;
    - flop_56 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4050 ) N ;
    - flop_57 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4050 ) N ;
    - flop_58 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4050 ) N ;
    - flop_59 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4050 ) N ;
    - flop_60 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - flop_61 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - flop_62 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4320 ) N ;
    - flop_63 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - flop_64 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4320 ) N ;
    - flop_65 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 4590 ) N ;
    - flop_66 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4590 ) N ;
    - flop_67 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4590 ) N ;
    - flop_68 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4590 ) N ;
    - flop_69 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4590 ) N ;
    - flop_70 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 4860 ) N ;
    - flop_71 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4860 ) N ;
    - flop_72 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4860 ) N ;
    - flop_73 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4860 ) N ;
    - flop_74 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4860 ) N ;
    - flop_75 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 5130 ) N ;
    - flop_76 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5130 ) N ;
    - flop_77 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 5130 ) N ;
    - flop_78 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 5130 ) N ;
    - flop_79 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5130 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 0 ;

END NETS
END DESIGN
