name,figure,value
mro_part,cell_area_um2,4062.13
mro_part,core_area_um2,10526.8
mro_part,die_area_um2,10974.7
mro_part,hold_slack_ns,0.016549
mro_part,period_ns,1.111
mro_part,setup_slack_ns,0.084594
mro_part,synth_cells,20592
