VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kratie_mro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 384048 256500 ) ;
ROW ROW_0 asap7sc7p5t 864 810 N DO 7080 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 255420 FS DO 7080 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 365310 220320 N DO 331 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
    - PHY_EDGE_ROW_0_Left_944 TAPCELL_ASAP7_75t_R + PLACED ( 864 810 ) N ;
    - PHY_EDGE_ROW_0_Right_0 TAPCELL_ASAP7_75t_R + PLACED ( 383076 810 ) FN ;
    - PHY_EDGE_ROW_100_east_2_Left_2970 TAPCELL_ASAP7_75t_R + PLACED ( 318816 27810 ) N ;
    - PHY_EDGE_ROW_100_east_2_Right_138 TAPCELL_ASAP7_75t_R + PLACED ( 383076 27810 ) FN ;
    - PHY_EDGE_ROW_100_west_1_Left_1097 TAPCELL_ASAP7_75t_R + PLACED ( 864 27810 ) N ;
    - PHY_EDGE_ROW_100_west_1_Right_2521 TAPCELL_ASAP7_75t_R + PLACED ( 65124 27810 ) FN ;
    - PHY_EDGE_ROW_101_east_2_Left_2971 TAPCELL_ASAP7_75t_R + PLACED ( 318816 28080 ) FS ;
    - PHY_EDGE_ROW_101_east_2_Right_139 TAPCELL_ASAP7_75t_R + PLACED ( 383076 28080 ) S ;
    - PHY_EDGE_ROW_101_west_1_Left_1098 TAPCELL_ASAP7_75t_R + PLACED ( 864 28080 ) FS ;
    - PHY_EDGE_ROW_101_west_1_Right_2522 TAPCELL_ASAP7_75t_R + PLACED ( 65124 28080 ) S ;
    - PHY_EDGE_ROW_102_east_2_Left_2972 TAPCELL_ASAP7_75t_R + PLACED ( 318816 28350 ) N ;
    - PHY_EDGE_ROW_102_east_2_Right_140 TAPCELL_ASAP7_75t_R + PLACED ( 383076 28350 ) FN ;
    - g_4612 SDFHx1_ASAP7_75t_R + PLACED ( 37584 1080 ) FS ;
    - g_4614 SDFHx2_ASAP7_75t_R + PLACED ( 40770 1080 ) FS ;
    - g_4616 SDFHx1_ASAP7_75t_R + PLACED ( 43902 1620 ) FS ;
    - g_4619 SDFHx1_ASAP7_75t_R + PLACED ( 39420 1080 ) FS ;
    - g_4621 SDFHx2_ASAP7_75t_R + PLACED ( 42498 1080 ) FS ;
    - g_4623 SDFHx2_ASAP7_75t_R + PLACED ( 43902 1080 ) FS ;
    - g_4626 SDFHx1_ASAP7_75t_R + PLACED ( 40230 810 ) N ;
    - g_4628 SDFHx2_ASAP7_75t_R + PLACED ( 41904 810 ) N ;
    - g_4630 SDFHx2_ASAP7_75t_R + PLACED ( 44118 810 ) N ;
    - g_4633 SDFHx1_ASAP7_75t_R + PLACED ( 39420 1350 ) N ;
    - g_4635 SDFHx2_ASAP7_75t_R + PLACED ( 42444 1350 ) N ;
    - g_4637 SDFHx1_ASAP7_75t_R + PLACED ( 43902 1350 ) N ;
    - g_4640 SDFHx1_ASAP7_75t_R + PLACED ( 40230 1620 ) FS ;
    - g_4642 SDFHx1_ASAP7_75t_R + PLACED ( 40878 1890 ) N ;
    - g_4644 SDFHx1_ASAP7_75t_R + PLACED ( 42120 1620 ) FS ;
    - scan_out_buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 43902 1890 ) N ;
    - scan_out_buffer_17 BUFx2_ASAP7_75t_R + PLACED ( 43902 1350 ) N ;
    - scan_out_buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 44118 1080 ) N ;
    - scan_out_buffer_19 BUFx2_ASAP7_75t_R + PLACED ( 43902 1620 ) N ;
    - scan_out_buffer_20 BUFx2_ASAP7_75t_R + PLACED ( 42120 1890 ) N ;
    - u_part0 mro_part + FIXED ( 67392 134190 ) N ;
    - u_part1 mro_part + FIXED ( 197856 134190 ) N ;
    - u_part2 mro_part + FIXED ( 67392 3510 ) FS ;
    - u_part3 mro_part + FIXED ( 197856 3510 ) FS ;
    - u_rc_0.u_macro fakeregfile_128x64 + FIXED ( 354780 185760 ) N ;
    - u_rc_1.u_macro fakeregfile_128x64 + FIXED ( 354780 136080 ) N ;
    - u_rc_2.u_macro fakeregfile_128x64 + FIXED ( 354780 86400 ) N ;
    - u_rc_3.u_macro fakeregfile_128x64 + FIXED ( 354780 36720 ) N ;
END COMPONENTS
PINS 60 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 6876 250 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 8172 250 ) N ;
    - scan_in[10] + NET scan_in_10 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 21132 250 ) N ;
    - scan_in[11] + NET scan_in_11 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 22428 250 ) N ;
    - scan_in[12] + NET scan_in_12 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 23724 250 ) N ;
    - scan_in[13] + NET scan_in_13 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 25020 250 ) N ;
    - scan_in[14] + NET scan_in_14 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 26316 250 ) N ;
    - scan_in[15] + NET scan_in_15 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 27660 250 ) N ;
    - scan_in[16] + NET scan_in_16 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 28956 250 ) N ;
    - scan_in[17] + NET scan_in_17 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 30252 250 ) N ;
    - scan_in[18] + NET scan_in_18 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 31548 250 ) N ;
    - scan_in[19] + NET scan_in_19 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 32844 250 ) N ;
    - scan_in[1] + NET scan_in_1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 9468 250 ) N ;
    - scan_in[20] + NET scan_in_20 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 34140 250 ) N ;
    - scan_in[2] + NET scan_in_2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 10764 250 ) N ;
    - scan_in[3] + NET scan_in_3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 12060 250 ) N ;
    - scan_in[4] + NET scan_in_4 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 13356 250 ) N ;
    - scan_in[5] + NET scan_in_5 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 14652 250 ) N ;
    - scan_in[6] + NET scan_in_6 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 15948 250 ) N ;
    - scan_in[7] + NET scan_in_7 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 17244 250 ) N ;
    - scan_in[8] + NET scan_in_8 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 18540 250 ) N ;
    - scan_in[9] + NET scan_in_9 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 19836 250 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 35436 250 ) N ;
    - scan_out[10] + NET scan_out_10 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 48396 250 ) N ;
    - scan_out[11] + NET scan_out_11 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 49692 250 ) N ;
    - scan_out[12] + NET scan_out_12 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 50988 250 ) N ;
    - scan_out[13] + NET scan_out_13 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 52284 250 ) N ;
    - scan_out[14] + NET scan_out_14 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 53580 250 ) N ;
    - scan_out[15] + NET scan_out_15 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 54924 250 ) N ;
    - scan_out[16] + NET scan_out_16 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 56220 250 ) N ;
    - scan_out[17] + NET scan_out_17 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 57516 250 ) N ;
    - scan_out[18] + NET scan_out_18 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 58812 250 ) N ;
    - scan_out[19] + NET scan_out_19 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 60108 250 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 36732 250 ) N ;
    - scan_out[20] + NET scan_out_20 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 61404 250 ) N ;
    - scan_out[2] + NET scan_out_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 38028 250 ) N ;
    - scan_out[3] + NET scan_out_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 39324 250 ) N ;
    - scan_out[4] + NET scan_out_4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 40620 250 ) N ;
    - scan_out[5] + NET scan_out_5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 41916 250 ) N ;
    - scan_out[6] + NET scan_out_6 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 43212 250 ) N ;
    - scan_out[7] + NET scan_out_7 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 44508 250 ) N ;
    - scan_out[8] + NET scan_out_8 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 45804 250 ) N ;
    - scan_out[9] + NET scan_out_9 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 47100 250 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 128268 ) N ;
    - clk_bm + NET clk_bm + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 322668 250 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 126252 ) N ;
    - rst_bm_n + NET rst_bm_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 324540 250 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 252492 ) N ;
    - enq_data[0] + NET enq_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 250428 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 122268 ) N ;
    - dsp_data[123] + NET dsp_data[123] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 3996 ) N ;
    - cmp_valid[0] + NET cmp_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 168012 256250 ) N ;
    - cmp_data[55] + NET cmp_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 216012 256250 ) N ;
    - rel_valid[0] + NET rel_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 383798 253692 ) N ;
    - rel_data[287] + NET rel_data[287] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 250000 256500 ) S ;
    - frh_valid[1] + NET frh_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 332076 250 ) N ;
    - frh_handle[0] + NET frh_handle[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 333948 250 ) N ;
    - frh_credit[0] + NET frh_credit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 326412 250 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 186192 3510 ) ( 197856 122310 ) ;
    - PLACEMENT RECT ( 186192 134190 ) ( 197856 252990 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 864 125550 ) ( 383184 * )
      NEW M7 544 + SHAPE STRIPE ( 200000 810 ) ( * 255690 )
      NEW M9 1600 + SHAPE STRIPE ( 21600 810 ) ( * 255690 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 864 130950 ) ( 383184 * )
      NEW M7 544 + SHAPE STRIPE ( 205400 810 ) ( * 255690 )
      NEW M9 1600 + SHAPE STRIPE ( 27000 810 ) ( * 255690 ) ;
END SPECIALNETS
NETS 57 ;
    - g_4612_q ( g_4612 QN ) ( g_4614 SI ) + USE SIGNAL ;
    - g_4614_q ( g_4614 QN ) ( g_4616 SI ) + USE SIGNAL ;
    - g_4616_q ( g_4616 QN ) ( scan_out_buffer_16 A ) + USE SIGNAL ;
    - g_4619_q ( g_4619 QN ) ( g_4621 SI ) + USE SIGNAL ;
    - g_4621_q ( g_4621 QN ) ( g_4623 SI ) + USE SIGNAL ;
    - g_4623_q ( g_4623 QN ) ( scan_out_buffer_17 A ) + USE SIGNAL ;
    - g_4626_q ( g_4626 QN ) ( g_4628 SI ) + USE SIGNAL ;
    - g_4628_q ( g_4628 QN ) ( g_4630 SI ) + USE SIGNAL ;
    - g_4630_q ( g_4630 QN ) ( scan_out_buffer_18 A ) + USE SIGNAL ;
    - g_4633_q ( g_4633 QN ) ( g_4635 SI ) + USE SIGNAL ;
    - g_4635_q ( g_4635 QN ) ( g_4637 SI ) + USE SIGNAL ;
    - g_4637_q ( g_4637 QN ) ( scan_out_buffer_19 A ) + USE SIGNAL ;
    - g_4640_q ( g_4640 QN ) ( g_4642 SI ) + USE SIGNAL ;
    - g_4642_q ( g_4642 QN ) ( g_4644 SI ) + USE SIGNAL ;
    - g_4644_q ( g_4644 QN ) ( scan_out_buffer_20 A ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in[0] ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - scan_in_1 ( PIN scan_in[1] ) ( u_part0 scan_in[1] ) + USE SIGNAL ;
    - scan_in_10 ( PIN scan_in[10] ) ( u_part2 scan_in[2] ) + USE SIGNAL ;
    - scan_in_11 ( PIN scan_in[11] ) ( u_part2 scan_in[3] ) + USE SIGNAL ;
    - scan_in_12 ( PIN scan_in[12] ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - scan_in_13 ( PIN scan_in[13] ) ( u_part3 scan_in[1] ) + USE SIGNAL ;
    - scan_in_14 ( PIN scan_in[14] ) ( u_part3 scan_in[2] ) + USE SIGNAL ;
    - scan_in_15 ( PIN scan_in[15] ) ( u_part3 scan_in[3] ) + USE SIGNAL ;
    - scan_in_16 ( PIN scan_in[16] ) ( g_4612 SI ) + USE SIGNAL ;
    - scan_in_17 ( PIN scan_in[17] ) ( g_4619 SI ) + USE SIGNAL ;
    - scan_in_18 ( PIN scan_in[18] ) ( g_4626 SI ) + USE SIGNAL ;
    - scan_in_19 ( PIN scan_in[19] ) ( g_4633 SI ) + USE SIGNAL ;
    - scan_in_2 ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL ;
    - scan_in_20 ( PIN scan_in[20] ) ( g_4640 SI ) + USE SIGNAL ;
    - scan_in_3 ( PIN scan_in[3] ) ( u_part0 scan_in[3] ) + USE SIGNAL ;
    - scan_in_4 ( PIN scan_in[4] ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - scan_in_5 ( PIN scan_in[5] ) ( u_part1 scan_in[1] ) + USE SIGNAL ;
    - scan_in_6 ( PIN scan_in[6] ) ( u_part1 scan_in[2] ) + USE SIGNAL ;
    - scan_in_7 ( PIN scan_in[7] ) ( u_part1 scan_in[3] ) + USE SIGNAL ;
    - scan_in_8 ( PIN scan_in[8] ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - scan_in_9 ( PIN scan_in[9] ) ( u_part2 scan_in[1] ) + USE SIGNAL ;
    - scan_out_0 ( u_part0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out_1 ( u_part0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out_10 ( u_part2 scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_out_11 ( u_part2 scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_out_12 ( u_part3 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_out_13 ( u_part3 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_out_14 ( u_part3 scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_out_15 ( u_part3 scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_out_16 ( scan_out_buffer_16 Y ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_out_17 ( scan_out_buffer_17 Y ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_out_18 ( scan_out_buffer_18 Y ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_out_19 ( scan_out_buffer_19 Y ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_out_2 ( u_part0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out_20 ( scan_out_buffer_20 Y ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_out_3 ( u_part0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out_4 ( u_part1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out_5 ( u_part1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out_6 ( u_part1 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out_7 ( u_part1 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_out_8 ( u_part2 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_out_9 ( u_part2 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
END NETS
END DESIGN
