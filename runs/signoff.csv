name,figure,value
kratie_mro,bench_activity_end_ns,2606.1
kratie_mro,bench_activity_start_ns,330.8
kratie_mro,bench_bank_fallback_rel_per_cycle,1
kratie_mro,bench_cmp_to_rel_cycles,5
kratie_mro,bench_cycles,5124
kratie_mro,bench_enq_per_cycle,1
kratie_mro,bench_init_enq_per_cycle,1
kratie_mro,bench_rel_per_cycle,4
kratie_mro,cell_area_um2,5920.57
kratie_mro,core_area_um2,71484.9
kratie_mro,die_area_um2,72395.5
kratie_mro,excepted_endpoints,232
kratie_mro,exceptions,14
kratie_mro,hold_slack_ns,0.013905
kratie_mro,max_delays_ns,1.111
kratie_mro,period_ns,1.111
kratie_mro,power_mw,183.147
kratie_mro,setup_slack_ns,0.030464
kratie_mro,synth_cells,26593
kratie_mro,timed_endpoints,32888
kratie_mro,wire_length_um,283726
kratie_mro,workload_power_mw,39.1468
kratie_mro_1g,bench_activity_end_ns,2335.8
kratie_mro_1g,bench_activity_start_ns,287.8
kratie_mro_1g,bench_bank_fallback_rel_per_cycle,1
kratie_mro_1g,bench_cmp_to_rel_cycles,5
kratie_mro_1g,bench_cycles,5111
kratie_mro_1g,bench_enq_per_cycle,1
kratie_mro_1g,bench_hold_resumed_enq_per_cycle,0.52
kratie_mro_1g,bench_init_enq_per_cycle,1
kratie_mro_1g,bench_one_lane_enq_per_cycle,0.748
kratie_mro_1g,bench_one_lane_free_per_cycle,0.75
kratie_mro_1g,bench_rel_per_cycle,4
kratie_mro_1g,cell_area_um2,6524.27
kratie_mro_1g,core_area_um2,71484.9
kratie_mro_1g,die_area_um2,72395.5
kratie_mro_1g,excepted_endpoints,252
kratie_mro_1g,exceptions,14
kratie_mro_1g,hold_slack_ns,0.014041
kratie_mro_1g,max_delays_ns,1
kratie_mro_1g,period_ns,1
kratie_mro_1g,power_mw,188.574
kratie_mro_1g,setup_slack_ns,0.005235
kratie_mro_1g,synth_cells,26530
kratie_mro_1g,timed_endpoints,32922
kratie_mro_1g,wire_length_um,344120
kratie_mro_1g,workload_power_mw,44.5745
kratie_mro_b0,bench_activity_end_ns,2606.1
kratie_mro_b0,bench_activity_start_ns,330.8
kratie_mro_b0,bench_bank_fallback_rel_per_cycle,1
kratie_mro_b0,bench_cmp_to_rel_cycles,5
kratie_mro_b0,bench_cycles,5124
kratie_mro_b0,bench_enq_per_cycle,1
kratie_mro_b0,bench_init_enq_per_cycle,1
kratie_mro_b0,bench_rel_per_cycle,4
kratie_mro_b0,cell_area_um2,5921.16
kratie_mro_b0,core_area_um2,71484.9
kratie_mro_b0,die_area_um2,72395.5
kratie_mro_b0,excepted_endpoints,232
kratie_mro_b0,exceptions,14
kratie_mro_b0,hold_slack_ns,0.008905
kratie_mro_b0,max_delays_ns,1.111
kratie_mro_b0,period_ns,1.111
kratie_mro_b0,power_mw,183.152
kratie_mro_b0,setup_slack_ns,0.03046
kratie_mro_b0,synth_cells,26593
kratie_mro_b0,timed_endpoints,32888
kratie_mro_b0,wire_length_um,283704
kratie_mro_b0,workload_power_mw,39.1515
kratie_mro_b1,bench_activity_end_ns,2606.1
kratie_mro_b1,bench_activity_start_ns,330.8
kratie_mro_b1,bench_bank_fallback_rel_per_cycle,1
kratie_mro_b1,bench_cmp_to_rel_cycles,5
kratie_mro_b1,bench_cycles,5124
kratie_mro_b1,bench_enq_per_cycle,1
kratie_mro_b1,bench_init_enq_per_cycle,1
kratie_mro_b1,bench_rel_per_cycle,4
kratie_mro_b1,cell_area_um2,5921.16
kratie_mro_b1,core_area_um2,71484.9
kratie_mro_b1,die_area_um2,72395.5
kratie_mro_b1,excepted_endpoints,232
kratie_mro_b1,exceptions,14
kratie_mro_b1,hold_slack_ns,0.008905
kratie_mro_b1,max_delays_ns,1.111
kratie_mro_b1,period_ns,1.111
kratie_mro_b1,power_mw,183.152
kratie_mro_b1,setup_slack_ns,0.030457
kratie_mro_b1,synth_cells,26621
kratie_mro_b1,timed_endpoints,32888
kratie_mro_b1,wire_length_um,283810
kratie_mro_b1,workload_power_mw,39.1523
kratie_mro_b2,bench_activity_end_ns,2606.1
kratie_mro_b2,bench_activity_start_ns,330.8
kratie_mro_b2,bench_bank_fallback_rel_per_cycle,1
kratie_mro_b2,bench_cmp_to_rel_cycles,5
kratie_mro_b2,bench_cycles,5124
kratie_mro_b2,bench_enq_per_cycle,1
kratie_mro_b2,bench_hold_resumed_enq_per_cycle,0.523
kratie_mro_b2,bench_init_enq_per_cycle,1
kratie_mro_b2,bench_one_lane_enq_per_cycle,0.827
kratie_mro_b2,bench_one_lane_free_per_cycle,0.833
kratie_mro_b2,bench_rel_per_cycle,4
kratie_mro_b2,cell_area_um2,5921.16
kratie_mro_b2,core_area_um2,71484.9
kratie_mro_b2,die_area_um2,72395.5
kratie_mro_b2,excepted_endpoints,232
kratie_mro_b2,exceptions,14
kratie_mro_b2,hold_slack_ns,0.008905
kratie_mro_b2,max_delays_ns,1.111
kratie_mro_b2,period_ns,1.111
kratie_mro_b2,power_mw,183.156
kratie_mro_b2,setup_slack_ns,-0.004145
kratie_mro_b2,synth_cells,26583
kratie_mro_b2,timed_endpoints,32888
kratie_mro_b2,wire_length_um,285087
kratie_mro_b2,workload_power_mw,39.156
kratie_mro_c0,bench_activity_end_ns,2606.1
kratie_mro_c0,bench_activity_start_ns,330.8
kratie_mro_c0,bench_bank_fallback_rel_per_cycle,1
kratie_mro_c0,bench_cmp_to_rel_cycles,5
kratie_mro_c0,bench_cycles,5124
kratie_mro_c0,bench_enq_per_cycle,1
kratie_mro_c0,bench_hold_resumed_enq_per_cycle,0.523
kratie_mro_c0,bench_init_enq_per_cycle,1
kratie_mro_c0,bench_one_lane_enq_per_cycle,0.827
kratie_mro_c0,bench_one_lane_free_per_cycle,0.833
kratie_mro_c0,bench_rel_per_cycle,4
kratie_mro_c0,cell_area_um2,6493.61
kratie_mro_c0,core_area_um2,71484.9
kratie_mro_c0,die_area_um2,72395.5
kratie_mro_c0,excepted_endpoints,252
kratie_mro_c0,exceptions,14
kratie_mro_c0,hold_slack_ns,0.012576
kratie_mro_c0,max_delays_ns,1.111
kratie_mro_c0,period_ns,1.111
kratie_mro_c0,power_mw,183.681
kratie_mro_c0,setup_slack_ns,0.02273
kratie_mro_c0,synth_cells,26565
kratie_mro_c0,timed_endpoints,32922
kratie_mro_c0,wire_length_um,294163
kratie_mro_c0,workload_power_mw,39.6812
mro_part,bench_activity_end_ns,2606.1
mro_part,bench_activity_start_ns,330.8
mro_part,bench_bank_fallback_rel_per_cycle,1
mro_part,bench_cmp_to_rel_cycles,5
mro_part,bench_cycles,5124
mro_part,bench_enq_per_cycle,1
mro_part,bench_init_enq_per_cycle,1
mro_part,bench_rel_per_cycle,4
mro_part,cell_area_um2,3467.31
mro_part,core_area_um2,9658.96
mro_part,die_area_um2,10088.2
mro_part,excepted_endpoints,0
mro_part,exceptions,2
mro_part,hold_slack_ns,0.014239
mro_part,period_ns,1.111
mro_part,power_mw,37.9276
mro_part,setup_slack_ns,0.119748
mro_part,synth_cells,16966
mro_part,timed_endpoints,14064
mro_part,wire_length_um,217618
mro_part,workload_power_mw,5.92763
mro_part_1g,bench_activity_end_ns,2335.8
mro_part_1g,bench_activity_start_ns,287.8
mro_part_1g,bench_bank_fallback_rel_per_cycle,1
mro_part_1g,bench_cmp_to_rel_cycles,5
mro_part_1g,bench_cycles,5111
mro_part_1g,bench_enq_per_cycle,1
mro_part_1g,bench_init_enq_per_cycle,1
mro_part_1g,bench_rel_per_cycle,4
mro_part_1g,cell_area_um2,3660.91
mro_part_1g,core_area_um2,9658.96
mro_part_1g,die_area_um2,10088.2
mro_part_1g,excepted_endpoints,0
mro_part_1g,exceptions,2
mro_part_1g,hold_slack_ns,0.009464
mro_part_1g,period_ns,1
mro_part_1g,power_mw,38.712
mro_part_1g,setup_slack_ns,0.047677
mro_part_1g,synth_cells,16663
mro_part_1g,timed_endpoints,14064
mro_part_1g,wire_length_um,227107
mro_part_1g,workload_power_mw,6.71203
mro_part_b0,bench_activity_end_ns,2606.1
mro_part_b0,bench_activity_start_ns,330.8
mro_part_b0,bench_bank_fallback_rel_per_cycle,1
mro_part_b0,bench_cmp_to_rel_cycles,5
mro_part_b0,bench_cycles,5124
mro_part_b0,bench_enq_per_cycle,1
mro_part_b0,bench_init_enq_per_cycle,1
mro_part_b0,bench_rel_per_cycle,4
mro_part_b0,cell_area_um2,3468.98
mro_part_b0,core_area_um2,9658.96
mro_part_b0,die_area_um2,10088.2
mro_part_b0,excepted_endpoints,0
mro_part_b0,exceptions,2
mro_part_b0,hold_slack_ns,0.009239
mro_part_b0,period_ns,1.111
mro_part_b0,power_mw,37.9288
mro_part_b0,setup_slack_ns,0.119748
mro_part_b0,synth_cells,16966
mro_part_b0,timed_endpoints,14064
mro_part_b0,wire_length_um,217551
mro_part_b0,workload_power_mw,5.92875
