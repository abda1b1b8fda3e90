Patch gates on spare cells

================ ======== ================ =================== ====== =======
Patch gate       Function Spare            Cell                x (um) y (um) 
================ ======== ================ =================== ====== =======
b1_g1            or2      spare_i009_or2   OR2x2_ASAP7_75t_L   43.686 109.620
b1_g2            inv      spare_i008_inv_0 INVx2_ASAP7_75t_L   15.552 109.890
b1_g3            oai21    spare_i008_oai21 OAI21x1_ASAP7_75t_L 14.472 109.350
b1_g4            inv      spare_i009_inv_0 INVx2_ASAP7_75t_L   44.280 109.890
b1_g5            oai21    spare_i009_oai21 OAI21x1_ASAP7_75t_L 43.200 109.350
buffer:b1_n1     buf      spare_i009_buf   BUFx4_ASAP7_75t_L   44.280 109.350
repeater:_02989_ buf      spare_i008_buf   BUFx4_ASAP7_75t_L   15.552 109.350
================ ======== ================ =================== ====== =======

Patch nets, routed length, driver and worst slew at the slow corner (limit 80 ps)

================= ====== =========== ======================================================= ========= =================
Net               Change Length (um) Driver                                                  Slew (ps) Layers           
================= ====== =========== ======================================================= ========= =================
_12259_           tapped 36.61       _31904_/Y INVx3_ASAP7_75t_R                             59.3      M1 M2 M3 M4 M5 M6
b1_n1             new    30.11       spare_i009_buf/Y BUFx4_ASAP7_75t_L                      33.5      M1 M2 M3 M4 M5 M6
_24373_           tapped 28.16       _43735_/Y OA21x2_ASAP7_75t_L                            62.8      M1 M2 M3 M4 M5   
_08411_           tapped 17.07       _28056_/Y OA21x2_ASAP7_75t_L                            42.2      M1 M2 M3 M4 M5   
_24377_           left   12.42       _43739_/Y AO32x1_ASAP7_75t_R                            55.6      M1 M2 M3 M4      
b1_n5             new    12.20       spare_i009_oai21/Y OAI21x1_ASAP7_75t_L                  43.8      M1 M2 M3 M4      
_14115_           left   8.27        _33566_/Y AND5x1_ASAP7_75t_R                            49.7      M1 M2 M3 M4      
b1_n3             new    7.54        spare_i008_oai21/Y OAI21x1_ASAP7_75t_L                  39.1      M1 M2 M3         
spare_i008_tie_lo tie    7.40        spare_i008_tie/L TIELOx1_ASAP7_75t_L                    10.0      M1 M2 M3 M4      
spare_i009_tie_lo tie    6.90        spare_i009_tie/L TIELOx1_ASAP7_75t_L                    11.5      M1 M2 M3 M4      
_02989_           tapped 6.34        u_enqueue.out_data[104]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_R 58.1      M1 M2 M3 M4 M5   
b1_n2             new    1.53        spare_i008_inv_0/Y INVx2_ASAP7_75t_L                    18.1      M1 M2 M3         
b1_n4             new    1.44        spare_i009_inv_0/Y INVx2_ASAP7_75t_L                    20.7      M1 M2 M3         
_02989__rep0      new    1.26        spare_i008_buf/Y BUFx4_ASAP7_75t_L                      15.6      M1 M2 M3         
b1_n1_hop         new    0.45        spare_i009_or2/Y OR2x2_ASAP7_75t_L                      12.8      M1 M2 M3         
================= ====== =========== ======================================================= ========= =================

Worst slack at the patch's endpoints (setup at slow, hold over both corners)

============= =========================================== ============= ============= ============ ============
Endpoint      Worst setup pin (B1)                        B0 setup (ps) B1 setup (ps) B0 hold (ps) B1 hold (ps)
============= =========================================== ============= ============= ============ ============
op_value_0    u_steer.op_value[0]$_DFFE_PP_/D             412.8         347.4         59.8         55.5        
err_cfg_count u_config.u_err_cfg.count[12]$_SDFFE_PP0P_/D 239.2         220.4         43.3         43.3        
============= =========================================== ============= ============= ============ ============

- patch nets routed: 15
- layers of the patch nets: M1 M2 M3 M4 M5 M6
- max transition violations: 0
- comparison with B0: components 138236 kept; nets rerouted 8, new 7; layers of the changed nets M1 M2 M3 M4 M5 M6
- longest patch net _12259_, 36.61 um, slew 59.3 ps
- worst patch net slew 62.8 ps, on _24373_
