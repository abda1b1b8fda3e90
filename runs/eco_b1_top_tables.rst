Patch gates on spare cells

============== ======== ================ =================== ====== =======
Patch gate     Function Spare            Cell                x (um) y (um) 
============== ======== ================ =================== ====== =======
b1_g1          or2      spare_i007_or2   OR2x2_ASAP7_75t_L   29.376 109.890
b1_g2          inv      spare_i006_inv_0 INVx2_ASAP7_75t_L   11.556 109.080
b1_g3          oai21    spare_i007_oai21 OAI21x1_ASAP7_75t_L 28.944 110.160
b1_g4          inv      spare_i007_inv_0 INVx2_ASAP7_75t_L   29.970 109.620
b1_g5          oai21    spare_i010_oai21 OAI21x1_ASAP7_75t_L 28.134 122.310
buffer:_02989_ buf      spare_i006_buf   BUFx4_ASAP7_75t_L   11.556 109.620
buffer:b1_n5   buf      spare_i010_buf   BUFx4_ASAP7_75t_L   29.214 122.310
buffer:b1_n4   buf      spare_i007_buf   BUFx4_ASAP7_75t_L   30.024 110.160
============== ======== ================ =================== ====== =======

Patch nets, routed length, driver and worst slew at the slow corner (limit 80 ps)

================= ====== =========== ======================================================= ========= ==============
Net               Change Length (um) Driver                                                  Slew (ps) Layers        
================= ====== =========== ======================================================= ========= ==============
_08411_           tapped 23.38       _28056_/Y OA21x2_ASAP7_75t_L                            65.1      M1 M2 M3 M4   
b1_n2             new    18.59       spare_i006_inv_0/Y INVx2_ASAP7_75t_L                    41.9      M1 M2 M3 M4 M5
_02989__b1        new    18.29       spare_i006_buf/Y BUFx4_ASAP7_75t_L                      25.2      M1 M2 M3 M4 M5
b1_n5             new    16.45       spare_i010_buf/Y BUFx4_ASAP7_75t_L                      20.8      M1 M2 M3 M4 M5
b1_n4             new    13.94       spare_i007_buf/Y BUFx4_ASAP7_75t_L                      19.3      M1 M2 M3 M4   
b1_n1             new    13.61       spare_i007_or2/Y OR2x2_ASAP7_75t_L                      34.8      M1 M2 M3 M4   
_12259_           tapped 12.46       _31904_/Y INVx1_ASAP7_75t_R                             72.5      M1 M2 M3 M4   
b1_n3             new    12.40       spare_i007_oai21/Y OAI21x1_ASAP7_75t_L                  48.5      M1 M2 M3 M4   
_24373_           tapped 12.30       _43735_/Y OA21x2_ASAP7_75t_L                            37.3      M1 M2 M3 M4   
_14115_           left   11.24       _33566_/Y AND5x1_ASAP7_75t_R                            67.5      M1 M2 M3 M4   
_24377_           left   11.16       _43739_/Y AO32x1_ASAP7_75t_R                            56.4      M1 M2 M3 M4   
_02989_           tapped 9.59        u_enqueue.out_data[104]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_R 58.3      M1 M2 M3 M4   
spare_i010_tie_lo tie    8.09        spare_i010_tie/L TIELOx1_ASAP7_75t_L                    5.7       M1 M2 M3 M4   
spare_i006_tie_lo tie    7.81        spare_i006_tie/L TIELOx1_ASAP7_75t_L                    8.8       M1 M2 M3 M4   
spare_i007_tie_lo tie    6.90        spare_i007_tie/L TIELOx1_ASAP7_75t_L                    5.4       M1 M2 M3      
b1_n5_hop         new    1.08        spare_i010_oai21/Y OAI21x1_ASAP7_75t_L                  26.8      M1 M2         
b1_n4_hop         new    0.45        spare_i007_inv_0/Y INVx2_ASAP7_75t_L                    15.7      M1 M2 M3      
================= ====== =========== ======================================================= ========= ==============

Worst slack at the patch's endpoints (setup at slow, hold over both corners)

============= =========================================== ============= ============= ============ ============
Endpoint      Worst setup pin (B1)                        B0 setup (ps) B1 setup (ps) B0 hold (ps) B1 hold (ps)
============= =========================================== ============= ============= ============ ============
op_value_0    u_steer.op_value[0]$_DFFE_PP_/D             379.8         248.8         62.5         85.9        
err_cfg_count u_config.u_err_cfg.count[20]$_SDFFE_PP0P_/D 193.3         158.5         48.0         48.0        
============= =========================================== ============= ============= ============ ============

- patch nets routed: 17
- layers of the patch nets: M1 M2 M3 M4 M5
- max transition violations: 0
- comparison with B0: components 138111 kept; nets rerouted 9, new 8; layers of the changed nets M1 M2 M3 M4 M5
- longest patch net _08411_, 23.38 um, slew 65.1 ps
- worst patch net slew 72.5 ps, on _12259_
