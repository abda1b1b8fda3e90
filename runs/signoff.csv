name,figure,value
kratie_mro,bench_activity_end_ns,2606.1
kratie_mro,bench_activity_start_ns,330.8
kratie_mro,bench_bank_fallback_rel_per_cycle,1
kratie_mro,bench_cmp_to_rel_cycles,5
kratie_mro,bench_cycles,5124
kratie_mro,bench_enq_per_cycle,1
kratie_mro,bench_init_enq_per_cycle,1
kratie_mro,bench_rel_per_cycle,4
kratie_mro,cell_area_um2,5984.52
kratie_mro,core_area_um2,77255.3
kratie_mro,die_area_um2,78201.9
kratie_mro,excepted_endpoints,232
kratie_mro,exceptions,14
kratie_mro,hold_slack_ns,0.01481
kratie_mro,max_delays_ns,1.111
kratie_mro,period_ns,1.111
kratie_mro,power_mw,354.708
kratie_mro,setup_slack_ns,0.046473
kratie_mro,synth_cells,27024
kratie_mro,timed_endpoints,33448
kratie_mro,wire_length_um,299178
kratie_mro_b0,bench_activity_end_ns,2606.1
kratie_mro_b0,bench_activity_start_ns,330.8
kratie_mro_b0,bench_bank_fallback_rel_per_cycle,1
kratie_mro_b0,bench_cmp_to_rel_cycles,5
kratie_mro_b0,bench_cycles,5124
kratie_mro_b0,bench_enq_per_cycle,1
kratie_mro_b0,bench_init_enq_per_cycle,1
kratie_mro_b0,bench_rel_per_cycle,4
kratie_mro_b0,cell_area_um2,5995.65
kratie_mro_b0,core_area_um2,77255.3
kratie_mro_b0,die_area_um2,78201.9
kratie_mro_b0,excepted_endpoints,232
kratie_mro_b0,exceptions,14
kratie_mro_b0,hold_slack_ns,0.00981
kratie_mro_b0,max_delays_ns,1.111
kratie_mro_b0,period_ns,1.111
kratie_mro_b0,power_mw,354.76
kratie_mro_b0,setup_slack_ns,0.046465
kratie_mro_b0,synth_cells,27024
kratie_mro_b0,timed_endpoints,33448
kratie_mro_b0,wire_length_um,299321
mro_part,bench_activity_end_ns,2606.1
mro_part,bench_activity_start_ns,330.8
mro_part,bench_bank_fallback_rel_per_cycle,1
mro_part,bench_cmp_to_rel_cycles,5
mro_part,bench_cycles,5124
mro_part,bench_enq_per_cycle,1
mro_part,bench_init_enq_per_cycle,1
mro_part,bench_rel_per_cycle,4
mro_part,cell_area_um2,3484.97
mro_part,core_area_um2,9658.96
mro_part,die_area_um2,10088.2
mro_part,excepted_endpoints,0
mro_part,exceptions,2
mro_part,hold_slack_ns,0.012816
mro_part,period_ns,1.111
mro_part,power_mw,44.3391
mro_part,setup_slack_ns,0.060261
mro_part,synth_cells,17098
mro_part,timed_endpoints,14228
mro_part,wire_length_um,228835
mro_part_b0,bench_activity_end_ns,2606.1
mro_part_b0,bench_activity_start_ns,330.8
mro_part_b0,bench_bank_fallback_rel_per_cycle,1
mro_part_b0,bench_cmp_to_rel_cycles,5
mro_part_b0,bench_cycles,5124
mro_part_b0,bench_enq_per_cycle,1
mro_part_b0,bench_init_enq_per_cycle,1
mro_part_b0,bench_rel_per_cycle,4
mro_part_b0,cell_area_um2,4086.35
mro_part_b0,core_area_um2,10526.8
mro_part_b0,die_area_um2,10974.7
mro_part_b0,excepted_endpoints,0
mro_part_b0,exceptions,2
mro_part_b0,hold_slack_ns,0.010234
mro_part_b0,period_ns,1.111
mro_part_b0,power_mw,77.1078
mro_part_b0,setup_slack_ns,0.086251
mro_part_b0,synth_cells,20592
mro_part_b0,timed_endpoints,16362
mro_part_b0,wire_length_um,260776
