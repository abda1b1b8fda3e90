Patch gates on spare cells

================ ======== ================ ==================== ======= =======
Patch gate       Function Spare            Cell                 x (um)  y (um) 
================ ======== ================ ==================== ======= =======
b2_g1            nor4     spare_i042_nor4  NOR4xp75_ASAP7_75t_L 283.068 172.260
b2_g2            nor3     spare_i042_nor3  NOR3x1_ASAP7_75t_L   284.148 171.990
b2_g3            nand2    spare_i042_nand2 NAND2x1_ASAP7_75t_L  282.258 171.990
b2_g4            nand3    spare_i042_nand3 NAND3x1_ASAP7_75t_L  283.554 171.990
b2_g5            aoi21    spare_i040_aoi21 AOI21x1_ASAP7_75t_L  284.256 140.670
b2_g6            or2      spare_i040_or2   OR2x2_ASAP7_75t_L    283.230 140.940
b2_g7            inv      spare_i040_inv_1 INVx2_ASAP7_75t_L    284.040 140.670
b2_g8            nor2     spare_i040_nor2  NOR2x1_ASAP7_75t_L   282.582 140.940
b2_g9            nor4     spare_i041_nor4  NOR4xp75_ASAP7_75t_L 313.092 140.670
b2_g10           nor3     spare_i041_nor3  NOR3x1_ASAP7_75t_L   314.172 140.940
b2_g11           nand2    spare_i041_nand2 NAND2x1_ASAP7_75t_L  312.282 140.940
b2_g12           nand3    spare_i041_nand3 NAND3x1_ASAP7_75t_L  313.578 140.940
b2_g13           aoi21    spare_i039_aoi21 AOI21x1_ASAP7_75t_L  314.280 109.890
b2_g14           inv      spare_i039_inv_0 INVx2_ASAP7_75t_L    313.848 109.890
b2_g15           nor2     spare_i039_nor2  NOR2x1_ASAP7_75t_L   312.606 109.620
b2_g16           or2      spare_i039_or2   OR2x2_ASAP7_75t_L    313.254 109.620
b2_g17           nor4     spare_i028_nor4  NOR4xp75_ASAP7_75t_L 313.092 47.250 
b2_g18           nor3     spare_i028_nor3  NOR3x1_ASAP7_75t_L   314.172 47.520 
b2_g19           nand2    spare_i028_nand2 NAND2x1_ASAP7_75t_L  312.282 47.520 
b2_g20           nand3    spare_i028_nand3 NAND3x1_ASAP7_75t_L  313.578 47.520 
b2_g21           aoi21    spare_i028_aoi21 AOI21x1_ASAP7_75t_L  314.280 47.250 
b2_g22           inv      spare_i027_inv_1 INVx2_ASAP7_75t_L    284.040 47.250 
b2_g23           nor2     spare_i027_nor2  NOR2x1_ASAP7_75t_L   282.582 47.520 
b2_g24           or2      spare_i027_or2   OR2x2_ASAP7_75t_L    283.230 47.520 
b2_g25           or2      spare_i028_or2   OR2x2_ASAP7_75t_L    313.254 47.520 
b2_g26           nor4     spare_i025_nor4  NOR4xp75_ASAP7_75t_L 283.068 16.470 
b2_g27           nor3     spare_i025_nor3  NOR3x1_ASAP7_75t_L   284.148 16.200 
b2_g28           nand2    spare_i027_nand2 NAND2x1_ASAP7_75t_L  282.258 47.520 
b2_g29           nand3    spare_i025_nand3 NAND3x1_ASAP7_75t_L  283.554 16.200 
b2_g30           aoi21    spare_i027_aoi21 AOI21x1_ASAP7_75t_L  284.256 47.250 
b2_g31           inv      spare_i027_inv_0 INVx2_ASAP7_75t_L    283.824 47.250 
b2_g32           nor2     spare_i025_nor2  NOR2x1_ASAP7_75t_L   282.582 16.200 
b2_g33           or2      spare_i025_or2   OR2x2_ASAP7_75t_L    283.230 16.200 
b2_g34           or2      spare_i029_or2   OR2x2_ASAP7_75t_L    283.230 78.570 
buffer:b2_n30    buf      spare_i027_buf   BUFx4_ASAP7_75t_L    283.824 47.790 
buffer:b2_n34    buf      spare_i029_buf   BUFx4_ASAP7_75t_L    283.824 78.300 
buffer:net3758   buf      spare_i042_buf   BUFx4_ASAP7_75t_L    283.824 171.720
buffer:b2_n33    buf      spare_i025_buf   BUFx4_ASAP7_75t_L    283.824 15.930 
buffer:net3770   buf      spare_i039_buf   BUFx4_ASAP7_75t_L    313.848 109.350
buffer:b2_n21    buf      spare_i028_buf   BUFx4_ASAP7_75t_L    313.848 47.790 
buffer:b2_n12    buf      spare_i041_buf   BUFx4_ASAP7_75t_L    313.848 141.210
repeater:_06675_ inv      spare_i025_inv_1 INVx2_ASAP7_75t_L    284.040 16.470 
repeater:_06675_ inv      spare_i025_inv_0 INVx2_ASAP7_75t_L    283.824 16.470 
repeater:_06687_ inv      spare_i041_inv_0 INVx2_ASAP7_75t_L    313.848 140.670
repeater:_06687_ inv      spare_i041_inv_1 INVx2_ASAP7_75t_L    314.064 140.670
repeater:b2_n4   inv      spare_i042_inv_0 INVx2_ASAP7_75t_L    283.824 172.260
repeater:b2_n4   inv      spare_i042_inv_1 INVx2_ASAP7_75t_L    284.040 172.260
repeater:_06660_ inv      spare_i028_inv_0 INVx2_ASAP7_75t_L    313.848 47.250 
repeater:_06660_ inv      spare_i028_inv_1 INVx2_ASAP7_75t_L    314.064 47.250 
================ ======== ================ ==================== ======= =======

Patch nets, routed length, driver and worst slew at the slow corner (limit 80 ps)

================= ====== =========== =============================================================== ========= =================
Net               Change Length (um) Driver                                                          Slew (ps) Layers           
================= ====== =========== =============================================================== ========= =================
b2_n30            new    64.06       spare_i027_buf/Y BUFx4_ASAP7_75t_L                              41.5      M1 M2 M3 M4 M5   
net3758           tapped 44.66       rebuffer3763/Y BUFx3_ASAP7_75t_R                                47.0      M1 M2 M3 M4 M5 M6
_19224_           left   43.37       _38647_/Y OR2x2_ASAP7_75t_R                                     52.0      M1 M2 M3 M4 M5   
b2_n34            new    41.78       spare_i029_buf/Y BUFx4_ASAP7_75t_L                              54.4      M1 M2 M3 M4 M5   
b2_n33            new    37.69       spare_i025_buf/Y BUFx4_ASAP7_75t_L                              32.1      M1 M2 M3 M4      
net3358           tapped 36.24       rebuffer3363/Y BUFx3_ASAP7_75t_R                                39.8      M1 M2 M3 M4 M5 M6
net3757           tapped 34.81       rebuffer3762/Y BUFx2_ASAP7_75t_R                                55.7      M1 M2 M3 M4 M5 M6
b2_n21            new    33.99       spare_i028_buf/Y BUFx4_ASAP7_75t_L                              32.9      M1 M2 M3 M4 M5 M6
net3770_b2        new    33.93       spare_i039_buf/Y BUFx4_ASAP7_75t_L                              35.8      M1 M2 M3 M4      
_18587_           tapped 33.44       _38012_/Y MAJx2_ASAP7_75t_R                                     60.2      M1 M2 M3 M4 M5 M6
net3758_b2        new    33.38       spare_i042_buf/Y BUFx4_ASAP7_75t_L                              34.4      M1 M2 M3 M4 M5   
b2_n31            new    32.83       spare_i027_inv_0/Y INVx2_ASAP7_75t_L                            42.1      M1 M2 M3 M4 M5   
b2_n28            new    32.56       spare_i027_nand2/Y NAND2x1_ASAP7_75t_L                          79.6      M1 M2 M3 M4 M5   
b2_n12            new    31.96       spare_i041_buf/Y BUFx4_ASAP7_75t_L                              28.6      M1 M2 M3 M4 M5   
b2_n4_rep1        new    31.88       spare_i042_inv_1/Y INVx2_ASAP7_75t_L                            42.7      M1 M2 M3 M4 M5 M6
b2_n29            new    31.27       spare_i025_nand3/Y NAND3x1_ASAP7_75t_L                          83.2      M1 M2 M3 M4 M5   
b2_n24            new    28.82       spare_i027_or2/Y OR2x2_ASAP7_75t_L                              72.3      M1 M2 M3 M4 M5   
b2_n23            new    25.85       spare_i027_nor2/Y NOR2x1_ASAP7_75t_L                            60.2      M1 M2 M3 M4 M5   
_18881_           left   25.07       _38305_/Y AND3x1_ASAP7_75t_R                                    75.9      M1 M2 M3 M4 M5   
b2_n32            new    24.99       spare_i025_nor2/Y NOR2x1_ASAP7_75t_L                            60.2      M1 M2 M3 M4 M5   
_19169_           left   24.96       _38592_/Y OR5x1_ASAP7_75t_R                                     80.4      M1 M2 M3 M4 M5 M6
net3754           tapped 24.92       rebuffer3759/Y BUFx2_ASAP7_75t_R                                67.4      M1 M2 M3 M4      
_19196_           left   24.70       _38619_/Y OR3x2_ASAP7_75t_L                                     28.1      M1 M2 M3 M4 M5   
_18946_           left   24.64       _38370_/Y OR2x2_ASAP7_75t_R                                     36.6      M1 M2 M3 M4 M5   
_06669_           tapped 24.24       g_bank[0].u_bank.deferred[8]$_SDFFE_PP0P_/QN SDFHx3_ASAP7_75t_R 67.8      M1 M2 M3 M4 M5   
net10021          tapped 23.62       rebuffer10026/Y BUFx2_ASAP7_75t_R                               64.7      M1 M2 M3 M4      
_06672_           tapped 23.31       g_bank[3].u_bank.deferred[2]$_SDFFE_PP0P_/QN SDFHx2_ASAP7_75t_R 73.5      M1 M2 M3 M4 M5   
_06668_           tapped 22.45       g_bank[0].u_bank.deferred[7]$_SDFFE_PP0P_/QN SDFHx2_ASAP7_75t_R 77.9      M1 M2 M3 M4 M5   
_06675_           tapped 21.75       g_bank[3].u_bank.deferred[5]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_R 120.3     M1 M2 M3 M4 M5   
_06666_           tapped 21.64       g_bank[0].u_bank.deferred[5]$_SDFFE_PP0P_/QN SDFHx2_ASAP7_75t_R 76.4      M1 M2 M3 M4 M5   
_06674_           tapped 20.79       g_bank[3].u_bank.deferred[4]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_R 112.1     M1 M2 M3 M4      
b2_n16            new    20.55       spare_i039_or2/Y OR2x2_ASAP7_75t_L                              39.7      M1 M2 M3 M4 M5 M6
net3372           tapped 20.05       rebuffer3377/Y BUFx2_ASAP7_75t_R                                59.3      M1 M2 M3 M4 M5   
net10020          tapped 19.75       rebuffer10025/Y BUFx2_ASAP7_75t_R                               67.8      M1 M2 M3 M4 M5   
net3766           tapped 19.38       rebuffer3771/Y BUFx2_ASAP7_75t_R                                55.7      M1 M2 M3 M4 M5   
net3769           tapped 19.31       rebuffer3774/Y BUFx2_ASAP7_75t_R                                52.0      M1 M2 M3 M4 M5   
net10022          tapped 18.95       rebuffer10027/Y BUFx2_ASAP7_75t_R                               66.2      M1 M2 M3 M4      
_06673_           tapped 18.27       g_bank[3].u_bank.deferred[3]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_R 85.7      M1 M2 M3 M4 M5 M6
_06687_           tapped 18.09       g_bank[1].u_bank.deferred[8]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_R 97.9      M1 M2 M3 M4 M5   
_18876_           tapped 17.84       _38300_/Y MAJx2_ASAP7_75t_R                                     42.7      M1 M2 M3 M4 M5   
net3380           tapped 17.68       rebuffer3385/Y BUFx2_ASAP7_75t_R                                61.5      M1 M2 M3 M4 M5   
net3371           tapped 17.68       rebuffer3376/Y BUFx2_ASAP7_75t_R                                65.6      M1 M2 M3 M4 M5   
_06678_           tapped 17.66       g_bank[3].u_bank.deferred[8]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_R 98.2      M1 M2 M3 M4 M5   
net3770           tapped 17.13       rebuffer3775/Y BUFx2_ASAP7_75t_R                                41.4      M1 M2 M3 M4 M5   
net3379           tapped 16.53       rebuffer3384/Y BUFx2_ASAP7_75t_R                                52.2      M1 M2 M3 M4 M5   
b2_n15            new    16.31       spare_i039_nor2/Y NOR2x1_ASAP7_75t_L                            52.2      M1 M2 M3 M4 M5   
net3378           tapped 16.20       rebuffer3383/Y BUFx2_ASAP7_75t_R                                59.7      M1 M2 M3 M4 M5   
net14274          tapped 15.99       rebuffer14601/Y BUFx3_ASAP7_75t_R                               31.4      M1 M2 M3 M4      
net3376           tapped 15.81       rebuffer3381/Y BUFx2_ASAP7_75t_R                                59.1      M1 M2 M3 M4 M5   
b2_n8             new    15.78       spare_i040_nor2/Y NOR2x1_ASAP7_75t_L                            47.4      M1 M2 M3 M4      
net3767           tapped 15.39       rebuffer3772/Y BUFx2_ASAP7_75t_R                                48.9      M1 M2 M3 M4      
net3375           tapped 15.35       rebuffer3380/Y BUFx2_ASAP7_75t_R                                41.0      M1 M2 M3 M4 M5   
_19499_           tapped 14.67       _38919_/Y MAJx2_ASAP7_75t_R                                     34.7      M1 M2 M3 M4      
b2_n25            new    14.41       spare_i028_or2/Y OR2x2_ASAP7_75t_L                              26.0      M1 M2 M3 M4 M5   
_18650_           left   14.09       _38075_/Y OR2x2_ASAP7_75t_R                                     26.2      M1 M2 M3 M4 M5   
_19498_           left   14.02       _38918_/Y AND5x1_ASAP7_75t_R                                    65.3      M1 M2 M3 M4      
_06660_           tapped 13.81       g_bank[2].u_bank.deferred[8]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_R 86.0      M1 M2 M3 M4      
_18590_           left   13.79       _38015_/Y AND2x2_ASAP7_75t_R                                    35.3      M1 M2 M3 M4 M5   
net3362           tapped 13.70       rebuffer3367/Y BUFx2_ASAP7_75t_R                                47.8      M1 M2 M3 M4      
_19171_           tapped 13.61       _38594_/Y MAJx2_ASAP7_75t_R                                     32.6      M1 M2 M3 M4 M5 M6
net3361           tapped 12.87       rebuffer3366/Y BUFx2_ASAP7_75t_R                                45.6      M1 M2 M3 M4 M5   
net14957          tapped 12.58       hold15284/Y HB1xp67_ASAP7_75t_R                                 90.1      M1 M2 M3 M4      
net3357           tapped 12.23       rebuffer3362/Y BUFx2_ASAP7_75t_R                                59.1      M1 M2 M3 M4 M5   
net3359           tapped 11.57       rebuffer3364/Y BUFx2_ASAP7_75t_R                                57.6      M1 M2 M3 M4      
net3753           tapped 10.94       rebuffer3758/Y BUFx2_ASAP7_75t_R                                42.1      M1 M2 M3         
net3360           tapped 10.34       rebuffer3365/Y BUFx2_ASAP7_75t_R                                47.4      M1 M2 M3 M4      
_18307_           left   9.28        _37734_/Y AND2x2_ASAP7_75t_R                                    29.6      M1 M2 M3 M4      
spare_i029_tie_lo tie    7.92        spare_i029_tie/L TIELOx1_ASAP7_75t_L                            8.9       M1 M2 M3 M4      
spare_i040_tie_lo tie    7.21        spare_i040_tie/L TIELOx1_ASAP7_75t_L                            6.8       M1 M2 M3 M4      
spare_i039_tie_lo tie    6.67        spare_i039_tie/L TIELOx1_ASAP7_75t_L                            10.5      M1 M2 M3 M4      
spare_i027_tie_lo tie    6.07        spare_i027_tie/L TIELOx1_ASAP7_75t_L                            11.8      M1 M2 M3 M4      
spare_i025_tie_lo tie    5.48        spare_i025_tie/L TIELOx1_ASAP7_75t_L                            7.3       M1 M2 M3 M4      
b2_n6             new    5.45        spare_i040_or2/Y OR2x2_ASAP7_75t_L                              24.0      M1 M2 M3         
spare_i042_tie_lo tie    5.20        spare_i042_tie/L TIELOx1_ASAP7_75t_L                            7.5       M1 M2 M3 M4      
spare_i041_tie_lo tie    5.15        spare_i041_tie/L TIELOx1_ASAP7_75t_L                            7.4       M1 M2 M3 M4      
spare_i028_tie_lo tie    4.42        spare_i028_tie/L TIELOx1_ASAP7_75t_L                            6.9       M1 M2 M3 M4      
_18351_           left   3.19        _37778_/Y OR2x2_ASAP7_75t_R                                     14.8      M1 M2 M3         
b2_n5             new    1.87        spare_i040_aoi21/Y AOI21x1_ASAP7_75t_L                          37.1      M1 M2 M3         
b2_n7             new    1.73        spare_i040_inv_1/Y INVx2_ASAP7_75t_L                            14.0      M1 M2 M3         
b2_n13            new    1.73        spare_i039_aoi21/Y AOI21x1_ASAP7_75t_L                          34.6      M1 M2 M3         
b2_n22            new    1.69        spare_i027_inv_1/Y INVx2_ASAP7_75t_L                            22.2      M1 M2 M3         
b2_n14            new    1.44        spare_i039_inv_0/Y INVx2_ASAP7_75t_L                            15.6      M1 M2 M3         
_06660__rep1      new    1.12        spare_i028_inv_1/Y INVx2_ASAP7_75t_L                            16.0      M1 M2 M3         
_06687__rep1      new    1.08        spare_i041_inv_1/Y INVx2_ASAP7_75t_L                            16.2      M1 M2            
b2_n3             new    1.07        spare_i042_nand2/Y NAND2x1_ASAP7_75t_L                          32.6      M1 M2            
b2_n11            new    1.07        spare_i041_nand2/Y NAND2x1_ASAP7_75t_L                          31.2      M1 M2            
b2_n19            new    1.07        spare_i028_nand2/Y NAND2x1_ASAP7_75t_L                          30.6      M1 M2            
b2_n10            new    1.01        spare_i041_nor3/Y NOR3x1_ASAP7_75t_L                            44.0      M1 M2 M3         
b2_n27            new    0.97        spare_i025_nor3/Y NOR3x1_ASAP7_75t_L                            48.7      M1 M2 M3         
b2_n18            new    0.94        spare_i028_nor3/Y NOR3x1_ASAP7_75t_L                            35.4      M1 M2 M3         
b2_n30_hop        new    0.94        spare_i027_aoi21/Y AOI21x1_ASAP7_75t_L                          28.3      M1 M2 M3         
b2_n21_hop        new    0.94        spare_i028_aoi21/Y AOI21x1_ASAP7_75t_L                          25.7      M1 M2 M3         
b2_n2             new    0.90        spare_i042_nor3/Y NOR3x1_ASAP7_75t_L                            37.6      M1 M2 M3         
b2_n9             new    0.45        spare_i041_nor4/Y NOR4xp75_ASAP7_75t_L                          47.1      M1 M2 M3         
b2_n17            new    0.45        spare_i028_nor4/Y NOR4xp75_ASAP7_75t_L                          45.1      M1 M2 M3         
b2_n34_hop        new    0.45        spare_i029_or2/Y OR2x2_ASAP7_75t_L                              12.3      M1 M2 M3         
b2_n33_hop        new    0.45        spare_i025_or2/Y OR2x2_ASAP7_75t_L                              11.9      M1 M2 M3         
b2_n12_hop        new    0.43        spare_i041_nand3/Y NAND3x1_ASAP7_75t_L                          27.8      M1 M2 M3         
b2_n1             new    0.41        spare_i042_nor4/Y NOR4xp75_ASAP7_75t_L                          53.5      M1 M2 M3         
b2_n26            new    0.41        spare_i025_nor4/Y NOR4xp75_ASAP7_75t_L                          49.2      M1 M2 M3         
b2_n20            new    0.38        spare_i028_nand3/Y NAND3x1_ASAP7_75t_L                          33.8      M1 M2 M3         
b2_n4             new    0.36        spare_i042_nand3/Y NAND3x1_ASAP7_75t_L                          32.8      M1 M2 M3         
_06675__rep0      new    0.32        spare_i025_inv_1/Y INVx2_ASAP7_75t_L                            28.1      M1 M2            
_06675__rep1      new    0.27        spare_i025_inv_0/Y INVx2_ASAP7_75t_L                            16.5      M1 M2            
_06687__rep0      new    0.11        spare_i041_inv_0/Y INVx2_ASAP7_75t_L                            25.5      M1 M2            
b2_n4_rep0        new    0.11        spare_i042_inv_0/Y INVx2_ASAP7_75t_L                            14.2      M1 M2            
_06660__rep0      new    0.11        spare_i028_inv_0/Y INVx2_ASAP7_75t_L                            24.3      M1 M2            
================= ====== =========== =============================================================== ========= =================

Worst slack at the patch's endpoints (setup at slow, hold over both corners)

============= ========================================= ============= ============= ============ ============
Endpoint      Worst setup pin (B2)                      B1 setup (ps) B2 setup (ps) B1 hold (ps) B2 hold (ps)
============= ========================================= ============= ============= ============ ============
bank0_queues  g_bank[0].u_bank.dec_free[4]$_SDFF_PP1_/D 66.5          -10.7         48.9         48.9        
bank0_issue   g_bank[0].u_bank.r1[1]$_SDFF_PP0_/D       310.8         173.0         44.1         44.2        
bank1_queues  g_bank[1].u_bank.dec_free[4]$_SDFF_PP1_/D 91.9          -15.7         51.8         51.8        
bank1_issue   g_bank[1].u_bank.r1[3]$_SDFF_PP0_/D       305.8         95.1          44.7         44.7        
bank2_queues  g_bank[2].u_bank.dec_free[4]$_SDFF_PP1_/D 117.1         -10.6         58.5         58.5        
bank2_issue   g_bank[2].u_bank.r1[3]$_SDFF_PP0_/D       418.4         193.9         37.0         37.1        
bank3_queues  g_bank[3].u_bank.dec_free[4]$_SDFF_PP1_/D 101.4         5.6           51.8         51.9        
bank3_issue   g_bank[3].u_bank.r1[15]$_DFF_P_/D         368.7         200.5         44.3         44.2        
credit_return u_credit_return.stage[2]$_SDFF_PP0_/D     223.1         3.5           41.4         41.4        
============= ========================================= ============= ============= ============ ============

- patch nets routed: 107
- layers of the patch nets: M1 M2 M3 M4 M5 M6
- max transition violations: 36
- comparison with B1: components 138236 kept; nets rerouted 58, new 49; layers of the changed nets M1 M2 M3 M4 M5 M6
- longest patch net b2_n30, 64.06 um, slew 41.5 ps
- worst patch net slew 120.3 ps, on _06675_
