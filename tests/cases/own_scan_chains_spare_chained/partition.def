VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mro_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118800 118800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 117450 FS DO 2160 BY 1 STEP 54 0 ;
COMPONENTS 62 ;
    - u_oq_0.u_macro fakeregfile_128x64 + FIXED ( 1080 84072 ) FN ;
    - u_oq_1.u_macro fakeregfile_128x64 + FIXED ( 1080 50472 ) FN ;
    - u_oq_2.u_macro fakeregfile_128x64 + FIXED ( 27440 84072 ) FN ;
    - u_oq_3.u_macro fakeregfile_128x64 + FIXED ( 27440 50472 ) FN ;
    - u_oq_4.u_macro fakeregfile_128x64 + FIXED ( 109360 84072 ) N ;
    - u_oq_5.u_macro fakeregfile_128x64 + FIXED ( 109360 50472 ) N ;
    - u_oq_6.u_macro fakeregfile_128x64 + FIXED ( 83000 84072 ) N ;
    - u_oq_7.u_macro fakeregfile_128x64 + FIXED ( 83000 50472 ) N ;
    - cluster_0 case_cluster + PLACED ( 1080 1080 ) N ;
    - cluster_1 case_cluster + PLACED ( 11880 1080 ) N ;
    - cluster_2 case_cluster + PLACED ( 22680 1080 ) N ;
    - cluster_3 case_cluster + PLACED ( 33480 1080 ) N ;
    - cluster_4 case_cluster + PLACED ( 44280 1080 ) N ;
    - cluster_5 case_cluster + PLACED ( 55080 1080 ) N ;
    - cluster_6 case_cluster + PLACED ( 65880 1080 ) N ;
    - cluster_7 case_cluster + PLACED ( 76680 1080 ) N ;
    - cluster_8 case_cluster + PLACED ( 87480 1080 ) N ;
    - cluster_9 case_cluster + PLACED ( 98280 1080 ) N ;
    - cluster_10 case_cluster + PLACED ( 1080 11880 ) N ;
    - cluster_11 case_cluster + PLACED ( 11880 11880 ) N ;
    - cluster_12 case_cluster + PLACED ( 22680 11880 ) N ;
    - cluster_13 case_cluster + PLACED ( 33480 11880 ) N ;
    - cluster_14 case_cluster + PLACED ( 44280 11880 ) N ;
    - cluster_15 case_cluster + PLACED ( 55080 11880 ) N ;
    - cluster_16 case_cluster + PLACED ( 65880 11880 ) N ;
    - cluster_17 case_cluster + PLACED ( 76680 11880 ) N ;
    - cluster_18 case_cluster + PLACED ( 87480 11880 ) N ;
    - cluster_19 case_cluster + PLACED ( 98280 11880 ) N ;
    - cluster_20 case_cluster + PLACED ( 1080 22680 ) N ;
    - cluster_21 case_cluster + PLACED ( 11880 22680 ) N ;
    - cluster_22 case_cluster + PLACED ( 22680 22680 ) N ;
    - cluster_23 case_cluster + PLACED ( 33480 22680 ) N ;
    - cluster_24 case_cluster + PLACED ( 44280 22680 ) N ;
    - cluster_25 case_cluster + PLACED ( 55080 22680 ) N ;
    - cluster_26 case_cluster + PLACED ( 65880 22680 ) N ;
    - cluster_27 case_cluster + PLACED ( 76680 22680 ) N ;
    - cluster_28 case_cluster + PLACED ( 87480 22680 ) N ;
    - cluster_29 case_cluster + PLACED ( 98280 22680 ) N ;
    - cluster_30 case_cluster + PLACED ( 1080 33480 ) N ;
    - cluster_31 case_cluster + PLACED ( 11880 33480 ) N ;
    - cluster_32 case_cluster + PLACED ( 22680 33480 ) N ;
    - cluster_33 case_cluster + PLACED ( 33480 33480 ) N ;
    - cluster_34 case_cluster + PLACED ( 44280 33480 ) N ;
    - cluster_35 case_cluster + PLACED ( 55080 33480 ) N ;
    - cluster_36 case_cluster + PLACED ( 65880 33480 ) N ;
    - cluster_37 case_cluster + PLACED ( 76680 33480 ) N ;
    - cluster_38 case_cluster + PLACED ( 87480 33480 ) N ;
    - cluster_39 case_cluster + PLACED ( 98280 33480 ) N ;
    - cluster_40 case_cluster + PLACED ( 38880 54000 ) N ;
    - cluster_41 case_cluster + PLACED ( 49680 54000 ) N ;
    - cluster_42 case_cluster + PLACED ( 60480 54000 ) N ;
    - cluster_43 case_cluster + PLACED ( 38880 64800 ) N ;
    - u_chain0_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 46170 ) N ;
    - spare_i001_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 46440 ) N ;
    - u_chain1_0 SDFHx1_ASAP7_75t_R + PLACED ( 50000 46170 ) N ;
    - u_chain1_1 SDFHx1_ASAP7_75t_R + PLACED ( 50000 46440 ) N ;
    - u_chain2_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 46170 ) N ;
    - u_chain2_1 SDFHx1_ASAP7_75t_R + PLACED ( 60000 46440 ) N ;
    - u_chain3_0 SDFHx1_ASAP7_75t_R + PLACED ( 70000 46170 ) N ;
    - u_chain3_1 SDFHx1_ASAP7_75t_R + PLACED ( 70000 46440 ) N ;
    - spare_i000_flop SDFHx1_ASAP7_75t_L + FIXED ( 80000 46170 ) N ;
    - spare_i000_tie TIELOx1_ASAP7_75t_L + FIXED ( 81350 46170 ) N ;
END COMPONENTS
PINS 14 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 40012 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 40396 0 ) N ;
    - qw_valid + NET qw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 40780 0 ) N ;
    - pr_valid + NET pr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 41164 0 ) N ;
    - pr_credit + NET pr_credit + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 41548 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 41932 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 42316 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 42700 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 43084 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 43468 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 43852 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 44236 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 44620 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 45004 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 17900 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 34100 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 50300 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 66500 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 82700 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 98900 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 3460 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 113840 ) ( 117720 * )
      NEW M5 120 + SHAPE STRIPE ( 18000 1080 ) ( * 117720 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 19900 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 36100 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 52300 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 68500 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 84700 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 100900 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 5460 ) ( 117720 * )
      NEW M6 288 + SHAPE STRIPE ( 1080 115840 ) ( 117720 * )
      NEW M5 120 + SHAPE STRIPE ( 22000 1080 ) ( * 117720 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_0 SI ) + USE SIGNAL ;
    - chain0_link ( u_chain0_0 QN ) ( spare_i001_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( spare_i001_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_0 SI ) + USE SIGNAL ;
    - chain1_link ( u_chain1_0 QN ) ( u_chain1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( u_chain1_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_0 SI ) + USE SIGNAL ;
    - chain2_link ( u_chain2_0 QN ) ( u_chain2_1 SI ) + USE SIGNAL ;
    - scan_out[2] ( u_chain2_1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_0 SI ) + USE SIGNAL ;
    - chain3_link ( u_chain3_0 QN ) ( u_chain3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( u_chain3_1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - qw_valid ( PIN qw_valid ) + USE SIGNAL ;
    - pr_valid ( PIN pr_valid ) + USE SIGNAL ;
    - pr_credit ( PIN pr_credit ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - spare_i000_tie_lo ( spare_i000_tie L ) ( spare_i000_flop D ) ( spare_i000_flop SI ) ( spare_i000_flop SE ) ( spare_i000_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
