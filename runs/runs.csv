run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
kratie_mro_place,top,place,33.8,0,4.7,,,50854,016d697,ideal clocks; 5 scan chains; stopped on no supply terminals and 21 endpoints behind the scan_in false path
kratie_mro_place,top,place,0.1,0,3.7,,,50854,016d697,ideal clocks; bump pins; scan ports timed; floorplan check passes
kratie_mro_clock_tree,top,cts,1.3,0,12.0,,,,016d697,placed-partition views (clock pin 1432 fF): latency 721-835 ps and 1249 ps clock slew
kratie_mro_clock_tree,top,cts,43.3,0,12.0,,,50950,016d697,routed-partition views: latency 258-416 ps; clock slew 62 ps
kratie_mro_route,top,route,,,,14,491,,016d697,register files at x 313.092: M5 track 12 nm east of the pins
kratie_mro_route,top,route,,,,,1410,,016d697,register files at x 312.768: M5 track over the pins
kratie_mro_route,top,route,54.8,0,17.4,18,0,51155,016d697,register files at x 312.714: track 6 nm east of the pins; extracted slack after repair
kratie_mro_clock_tree,top,route,43.4,0,17.3,15,0,51155,016d697,register files on their own leaf-size buffer; views from the partition's second route; 3 pins at or over a limit
kratie_mro_signoff_timing,top,signoff,40.2,0,16.9,15,0,5956,016d697,signoff --only timing on routed-partition views: func met (hold at FF); shift recovery -2518 ps and removal -31 ps from the reset pins; sdc refuses zero scan port budgets
mro_part_route,mro_part,cts,53.2,0,15.0,,,6226,,placement parasitics; SRAM clocks on the register tree; 59% utilization
mro_part_route,mro_part,grt,48.6,0,15.2,0,,6363,,repair at global route; no edge over real capacity; 381 edges over the 25% derated capacity (M6 over SRAM columns)
mro_part_route,mro_part,route,52.6,0,16.9,0,3,6371,,3 markers at u_oq[3] rdata_out[42] left by the routing session; rerouted alone: 0
mro_part_route,mro_part,final,25.7,0,16.7,0,0,6404,,trunk slew guard; port buffer added; scan_en tree aimed at 80 ps: 37 SE pins over after routing
mro_part_route,mro_part,final,75.1,0,17.1,0,0,6372,,scan_en tree aimed at 60 ps: no slew over; extracted; 61% utilization
eco_b0_partition,mro_part,eco,-114.6,,12.3,,,,7a2aa06,first round repeated three times: buffers piled on a net round u_oq[3]; not kept
eco_b0_partition,mro_part,eco,53.4,0,11.9,,3,,7a2aa06,drivers free to resize: 120 added and 41 resized; six cells moved up to 1.35 um so frozen placement failed
eco_b0_partition,mro_part,eco,84.6,0,11.7,,0,4078.8,7a2aa06,A0 cells locked: 206 buffers added and none resized or moved (0.70%); transitions 70 to 0; clock pin slew 61.9 ps at TT from the A0 tree
eco_b0_partition,mro_part,eco,,,,,3,,7a2aa06,next A0 with its own fault at u_oq[7]: four routes left 3 faults at the u_oq[3] east pins; stopped
mro_part_route,mro_part,final,47.9,0,16.5,0,0,6379,,tried: tree sink slew limit 65 ps; 5 scan_en pins at 111 ps after routing; not kept
mro_part_route,mro_part,final,52.7,0,16.8,0,1,,,tried: scan_en tree aimed at 50 ps; 10 scan_en pins over and 1 router marker; not kept
mro_part_route,mro_part,signoff,84.6,0,16.5,0,0,6372,,signoff timing layout decks logic on the final layout: 18 pass; clocks fails 6 pins at 62.7 ps TT (limit 60); power and ir need the bench
eco_b0_top,top,eco,16.2,0,12.3,,35,6022,7a2aa06,A0 cells locked: 195 buffers added and none resized or moved (0.47%); transitions 26 to 3 at the register file clock buffers of the frozen tree; 35 M5 faults at the partition outlines
eco_b0_partition,mro_part,eco,84.6,0,11.9,,0,4080.4,7a2aa06,A0 of 03:32: 246 buffers added and none resized or moved (0.83%); transitions 46 to 0; fails clocks (61.9 ps at TT) and ir (1.58% and 1.65%) of A0
power_grid_and_clock_leaves,mro_part,route,,,,0,1,,,register-file M5 pairs 0.2 um from the pin edge and leaves split across the macros: one open at a register-file pin after the route check; not kept
power_grid_and_clock_leaves,mro_part,signoff,,,,0,,,,pairs 1.3 um from the edges and leaves split: SO electrical 125 ps at the split buffers' inputs and 143 ps at scan enable pins; not kept
power_grid_and_clock_leaves,mro_part,signoff,86.4,0,10.7,0,,,,BUFx24 on straddling leaves and a scan enable limits round: SO electrical 136 ps at a gate's leaf buffers (170 um route); IR 0.70% passed; not kept
power_grid_and_clock_leaves,mro_part,signoff,86.4,0,10.7,0,,4062.9,d8bd450,6.48 um channel in each register-file column: SO clocks electrical ir grid routing slack pass; IR 0.70% VDD 0.35% VSS
power_grid_and_clock_leaves,top,signoff,42.4,0,10.7,,,,f7d6668,M7 pairs on the partition centres and M8 M9 at 5.4 um: SO ir 1.28% VDD 1.61% VSS with the partitions at no power; all at the reference-count register files
make_signoff,mro_part,final,71.8,0,11.4,0,0,4062.9,d1a2dab,clean checkout; flow's own report after routing and repair
make_signoff,mro_part,signoff,86.4,0,10.7,0,0,4062.9,d1a2dab,SIGNOFF PASS: 27 checks; IR 0.70% VDD 0.35% VSS; clock-pin slew 42.0 ps at TT
make_signoff,top,final,49.1,0,9.1,0,0,5984.5,d1a2dab,clean checkout; 11 global-route edges over the derated capacity with free tracks; router clean
make_signoff,top,signoff,46.5,0,14.8,0,1007,5984.5,d1a2dab,SIGNOFF FAIL: 27 pass; ir 2.32% VDD 2.71% VSS (limit 2.0%); drc 1007 M4.W.3 on via pads of the nested register files
make_signoff,mro_part,eco,86.3,0,10.2,0,0,4086.4,d1a2dab,B0: 374 buffers added and none resized or moved (1.27%); SIGNOFF PASS of mro_part_b0: 28 checks
synthesis_depth,mro_part,place,74.1,0,-0.9,,,,aa2ae20,before one drop flop per slot: 28501 cells and 2211 taps; 52.4% at floorplan and 58.7% placed; ideal clocks
synthesis_depth,mro_part,place,68.6,0,0.8,,,,30eb7b6,one drop flop per slot: 24524 cells and 2211 taps; 47.6% at floorplan (own band 50 to 54%) and 53.5% placed; ideal clocks
closure_after_drop_flag,mro_part,place,64.7,0,,,,,908f9af,outline 100.44 um at 52%: 51.8% at floorplan and 58.4% placed; ideal clocks
closure_after_drop_flag,mro_part,final,54.4,0,13.2,0,0,,908f9af,routed partition; flow's final report
closure_after_drop_flag,mro_part,signoff,60.3,0,12.8,0,0,3485.0,908f9af,SIGNOFF PASS: 28 checks; IR 0.23% VDD 0.26% VSS at 44.3 mW
closure_after_drop_flag,top,final,53.0,0,,0,16,,908f9af,16 M5 spacing markers at the south partitions' pin edge; M6 pair at the edge
closure_after_drop_flag,top,final,45.2,0,,0,0,,04e2076,M6 pairs set from the channel's middle; router clean
closure_after_drop_flag,top,signoff,,,,,,,04e2076,--only ir and power: IR 1.37% VDD 1.35% VSS with each partition at 44.3 mW
closure_after_drop_flag,top,signoff,51.7,0,14.3,0,1068,5933.6,45a29e0,clean run: SIGNOFF FAIL on structure (12 constant outputs) and electrical (rel_data[287] 100.6 ps); drc open on the tool row
closure_after_drop_flag,top,final,52.9,0,,0,0,,398cfce,a tie cell per constant output; --only structure and electrical pass
closure_after_drop_flag,top,signoff,,,,,,,398cfce,clean run stopped after parasitics failed: 12 tie nets unannotated (brackets in their names)
make_signoff,mro_part,signoff,60.3,0,12.8,0,0,3485.0,c762b91,clean checkout; SIGNOFF PASS: 28 checks; IR 0.23% VDD 0.26% VSS; 44.3 mW
make_signoff,top,signoff,58.2,0,10.0,0,1068,5932.8,c762b91,clean checkout; SIGNOFF OPEN: 28 pass; drc open on the tool row (1068 M4.W.3 on nested register files); IR 1.37% VDD 1.35% VSS
make_signoff,mro_part,eco,60.3,0,11.1,0,0,3498.5,c762b91,B0: 219 buffers added and none resized or moved (0.86%); SIGNOFF PASS of mro_part_b0: 29 checks
make_signoff,own,checks,56.5,0,12.8,,,,34f019b,all 9 own checks pass; flat setup and hold; ir-split 1.63%
release_run,top,signoff,58.2,0,10.0,0,1068,5932.8,f4ea4f5,signoff run --release on the clean run's build of c762b91; SIGNOFF FAIL: 29 pass incl. record; drc fails on the open tool row alone
release_run,top,eco,30.4,0,9.4,0,1068,5942.4,f4ea4f5,signoff run --release of kratie_mro_b0 on the same build; SIGNOFF FAIL: 30 pass incl. record and frozen; drc fails on the same tool row alone
handoff_margin,both,handoff,,,,,,,6a50714,make handoff on the release layouts with a 5 ps hold margin on the top's views; 16 of 16 checks pass in 14 min
eco_b0_top_setup,top,eco,57.3,0,9.4,,0,,2f474bf,B0 ECO with port buffers known by Liberty function on the A0 top of c762b91: 158 buffers and no port buffer (161 and 30.4 ps before); sign-off slack and electrical and frozen and routing pass
build_order,both,eco,,,,,,,12f3ce0,final-part final-top eco-top eco-part against eco-top first in an empty folder; equal digests of all eight A0 and B0 netlists and DEFs; GDS differs in date records alone
synthesis_depth,mro_part,synth,,,,,,4630.1,0fbb5a1,release 1.1 constant fields: 16974 cells and 3145 registers (63bd44f: 17073 and 3186 and 4672.2 um2); clock estimate met with 1 ps
synthesis_depth,top,synth,,,,,,5152.4,0fbb5a1,release 1.1 constant fields: 26601 cells and 7417 registers (63bd44f: 27041 and 7518 and 5237.1 um2); clock estimate met with 3 ps
release_1_1,mro_part,signoff,70.0,0,13.8,0,0,3379.6,f679a2d,make signoff from a clean checkout; SIGNOFF PASS 29 checks; workload power 5.97 mW against 8.5; planted fault caught at 10.75 mW
release_1_1,mro_part,eco,72.3,0,12.0,0,0,3392.3,f679a2d,make signoff; SIGNOFF PASS 29 checks; 209 cells added (0.86%)
release_1_1,top,signoff,48.8,0,15.5,0,1068,5820.6,7b79717,same build with the top rebuilt from its tree; SIGNOFF OPEN on the drc tool row alone; workload power 39.4 mW against 54
release_1_1,top,eco,39.4,0,10.5,0,1068,5825.4,7b79717,SIGNOFF OPEN on the drc tool row alone; 81 cells added (0.20%); 9.4 ps of setup lost to a padding hold cell on dsp_ready
release_run_1_1,mro_part,signoff,70.0,0,13.8,0,0,3379.6,7b79717,signoff run --release on the release 1.1 build; SIGNOFF PASS 30 checks incl. record and faults
release_run_1_1,top,signoff,48.8,0,15.5,0,1068,5820.6,6b14b0c,signoff run --release; SIGNOFF FAIL: 29 pass incl. record; drc fails on the open tool row alone
release_run_1_1,mro_part,eco,72.3,0,12.0,0,0,3392.3,a8656aa,signoff run --release of mro_part_b0; SIGNOFF PASS 30 checks incl. record
release_run_1_1,top,eco,39.4,0,10.5,0,1068,5825.4,a8656aa,signoff run --release of kratie_mro_b0; SIGNOFF FAIL: 30 pass incl. record and frozen; drc fails on the open tool row alone
spare_cells,mro_part,final,105.8,0,14.7,,,,f0cbde9,flow final report; 25 spare islands (400 cells; 1.63% of logic cells; 16.4 um reach); see runs/spare_cells.rst
spare_cells,mro_part,eco,106.0,0,11.7,,,,f0cbde9,B0 ECO summary; 158 cells added; no spare moved; frozen 5 of 5
spare_cells,top,final,31.6,0,14.0,,,,f0cbde9,flow final report; 53 spare islands (848 cells; 2.14%; 21.9 um reach); setup 23 ps below release 1.1
spare_cells,top,eco,31.7,0,9.0,,,,f0cbde9,B0 ECO summary; 70 cells added; no spare moved; frozen 5 of 5
eco_b1_top,top,eco_b1,33.9,0,9.0,,,,cdb283f,B1 metal-only ECO on B0 with 53 spare islands: 5 patch gates and 2 strong buffers on spares; 15 nets routed on M1-M6; 0 cells changed; endpoint setup 347.4 ps (op_value[0]) and 220.4 ps (ERR_CFG); worst patch slew 62.8 ps
release_1_2,mro_part,signoff,119.7,0,14.2,0,0,3467.3,6cbdc4a,make signoff from a clean checkout with spare cells; SIGNOFF PASS 28 checks; workload power 5.93 mW against 8.5; planted fault caught at 10.72 mW
release_1_2,mro_part,eco,119.7,0,9.2,0,0,3469.0,6cbdc4a,make signoff; SIGNOFF PASS 28 checks; 21 cells added (0.08%) with no hold padding
release_1_2,top,signoff,30.5,0,13.9,0,1068,5920.6,6cbdc4a,make signoff; SIGNOFF OPEN on the drc tool row alone; workload power 39.1 mW against 54; worst setup now from rel_ready[2] and dsp_ready
release_1_2,top,eco,30.5,0,8.9,0,1068,5921.2,6cbdc4a,make signoff; SIGNOFF OPEN on the drc tool row alone; 9 cells added (0.02%); setup kept from A0
release_1_2,top,eco_b1,30.5,0,8.9,0,1068,5921.2,6cbdc4a,make signoff; SIGNOFF OPEN on the drc tool row alone; metal-only: 0 cells changed and 15 nets rerouted; both planted faults caught
release_run_1_2,mro_part,signoff,119.7,0,14.2,0,0,3467.3,47c2a87,signoff run --release on the release 1.2 build; SIGNOFF PASS 29 checks incl. record and faults
release_run_1_2,top,signoff,30.5,0,13.9,0,1068,5920.6,5faa4ae,signoff run --release; SIGNOFF FAIL: 28 pass incl. record; drc fails on the open tool row alone
release_run_1_2,mro_part,eco,119.7,0,9.2,0,0,3469.0,9e749ac,signoff run --release of mro_part_b0; SIGNOFF PASS 29 checks incl. record
release_run_1_2,top,eco,30.5,0,8.9,0,1068,5921.2,9e749ac,signoff run --release of kratie_mro_b0; SIGNOFF FAIL: 29 pass incl. record and frozen; drc fails on the open tool row alone
release_run_1_2,top,eco_b1,30.5,0,8.9,0,1068,5921.2,2e454bf,"signoff run --release of kratie_mro_b1; SIGNOFF FAIL: 30 pass incl. record, frozen and faults; drc fails on the open tool row alone"
spares_timing_trace,mro_part,signoff,70.0,0,13.8,,,,7612c07,--only slack; release 1.2 flow without spare islands: equals release 1.1; worst g_port[1].u_refill.tail[0] to u_scoreboard.drop[266]
spares_timing_trace,mro_part,signoff,92.7,0,10.3,,,,7612c07,--only slack; 36 islands on a 16.3 um grid; worst lane_data_q[30] to u_scoreboard.drop[377]
spares_timing_trace,top,signoff,48.8,0,15.5,,,,7612c07,--only slack; no islands at either level: equals release 1.1; worst g_bank[3].u_bank.deferred[5]
spares_timing_trace,top,signoff,46.0,0,9.8,,,,7612c07,--only slack; no top islands on the release 1.2 partition views; worst dsp_ready to u_dispatch.skid_data[68] behind two hold padding buffers
spares_timing_trace,top,signoff,53.7,0,15.5,,,,7612c07,--only slack; 78 top islands on 27 and 22 um grids on the release 1.2 partition views; worst g_bank[3].u_bank.deferred[6]
grade_1g_part,mro_part,place,40.6,0,,,,,0e71e25,1G partition first placement; ideal clocks; RVT and LVT synthesis at 1.000 ns; SLVT open to repairs
grade_1g_part,mro_part,place,-13.1,-13.1,,,,,0e71e25,SLVT flops barred from the flow; ideal clocks
grade_1g_part,mro_part,signoff,47.7,0,9.5,,0,3660.9,0e71e25,1G partition sign-off: all pass but electrical; a register-file clock buffer input at 81.9 ps on a shared BUFx12f trunk net
grade_1g_part,mro_part,signoff,47.7,0,9.5,,0,3660.9,a730c37,trunk drivers below the root raised to BUFx24 before the register-file clocks; SIGNOFF PASS 29 checks
grade_1g_top,top,place,-63.9,-225.9,0.6,,,,0e71e25,1G top on the release 1.2 partition views; ideal clocks; worst cmp_data[5] to u_completion.c1_data[5]
grade_1g_top,top,signoff,41.7,0,12.3,,,,0e71e25,--only slack electrical clocks on the first 1G partition views; all three pass; worst rel_ready[1] to g_release[1].u_lane.fill[3]
grade_1g_top,top,signoff,-620.9,-72650,,,,,a730c37,on the second 1G partition views; banks and lanes placed in the west strip; a gated release-lane clock net of 250 um at 279 ps
grade_1g_top,top,place,-1143.4,-163726,2.9,,,,a730c37,release 1.2 partition abstract with the new 1G timing views; banks and lanes still west
grade_1g_top,top,place,-2765.3,-4782209,13.3,,,,a730c37,east-strip region held through the whole placement; repair buffers kept out; 127669 cells
grade_1g_top,top,place,-40.5,-40.5,0.2,,,,ae29cca,east-strip region for the first global placement only; 848 spares
grade_1g_top,top,signoff,5.9,0,14.0,,,,ae29cca,--only slack electrical clocks; electrical fails on one clock buffer input at 84.8 ps
grade_1g_top,top,signoff,24.0,0,13.8,,,,4d90544,clock buffers raised where the estimate passes 50 ps; 10 ps setup margin in the repair; slack electrical and clocks pass; flat timing +39.7 and +9.5 ps
release_1_3,mro_part,signoff,119.7,0,14.2,0,0,3467.3,4d90544,make signoff from a clean checkout; SIGNOFF PASS 28 checks; figures as release 1.2
release_1_3,top,signoff,30.5,0,13.9,0,1068,5920.6,4d90544,make signoff from a clean checkout; SIGNOFF OPEN 27 pass; drc open on the tool row alone; figures as release 1.2
release_1_3,mro_part,eco,119.7,0,9.2,0,0,3469.0,4d90544,make signoff from a clean checkout; mro_part_b0 SIGNOFF PASS 28 checks
release_1_3,mro_part,grade_1g,47.7,0,9.5,0,0,3660.9,4d90544,make signoff from a clean checkout; mro_part_1g SIGNOFF PASS 28 checks; workload 6.71 mW
release_1_3,top,grade_1g,24.0,0,13.8,0,984,6446.6,4d90544,make signoff from a clean checkout; kratie_mro_1g SIGNOFF OPEN 27 pass; drc open on the tool row alone; workload 45.1 mW
release_1_3,mro_part,release,119.7,0,14.2,0,0,3467.3,da14402,signoff run --release of mro_part; SIGNOFF PASS 29 checks incl. record and faults
release_1_3,mro_part,release_b0,119.7,0,9.2,0,0,3469.0,da14402,signoff run --release of mro_part_b0; SIGNOFF PASS 29 checks incl. record and frozen
release_1_3,mro_part,release_1g,47.7,0,9.5,0,0,3660.9,da14402,signoff run --release of mro_part_1g; SIGNOFF PASS 29 checks incl. record and faults
release_1_3,top,release_1g,24.0,0,13.8,0,984,6446.6,da14402,signoff run --release of kratie_mro_1g; SIGNOFF FAIL: 28 pass incl. record; drc fails on the open tool row alone
release_1_3,top,release,30.5,0,13.9,0,1068,5920.6,da14402,signoff run --release of kratie_mro; SIGNOFF FAIL: 28 pass incl. record; drc fails on the open tool row alone
b2_attempt1,top,eco,-85.3,,37.0,0,,,9c4e2b5,metal-only B2 ECO on the B1 layout; router timing after the patch; 99 pins over 80 ps; worst patch net 152.9 ps
b2_attempt2,top,eco,-23.0,,37.1,0,,,bbd76fa,late carry into the last gate but one; island hints and input copies; hop 10 um; 85 pins over 80 ps
b2_attempt3,top,eco,-15.8,,37.1,0,,,bbd76fa,strong buffers only above 20 um; 87 pins over 80 ps; sign-off setup -4.7 ps on 2 endpoints and 70 pins over 80 ps at SS
b2_attempt4,top,eco,-15.7,,37.1,0,,,1d4d7e6,buffered copies of the count bits; 36 pins over 80 ps (router)
signoff_b2,top,signoff,-4.1,-4.1,8.9,0,1068,5921.2,1d4d7e6,signoff run of kratie_mro_b2; SIGNOFF FAIL on slack (1 endpoint) electrical (32 pins over 80 ps at SS) and the drc tool row; frozen and both faults pass
signoff_1g_b2,top,signoff_1g,29.6,0,13.0,0,828,6552.7,bafb745,signoff run of kratie_mro_1g rebuilt from the B2 copy; every check passes but drc (open tool row) and the function checks that predate the new bench
signoff_1g_b2_function,top,function_1g,,,,,,,646766a,design bench coverage mutants gatesim of kratie_mro_1g with the new bench; all pass; lines 100% branches 99.3%; mutants 96.7% and 100%
release_1_4,mro_part,release,119.7,0,14.2,0,0,3467.3,5305d76,make release from a clean checkout; SIGNOFF PASS 30 checks incl. lock record and faults
release_1_4,top,release,30.5,0,13.9,0,1068,5920.6,5305d76,make release; SIGNOFF FAIL: 29 pass incl. lock and record; drc fails on the open tool row alone
release_1_4,mro_part,release_b0,119.7,0,9.2,0,0,3469.0,5305d76,make release; mro_part_b0 SIGNOFF PASS 30 checks incl. record and frozen
release_1_4,top,release_b0,30.5,0,8.9,0,1068,5921.2,5305d76,make release; kratie_mro_b0 SIGNOFF FAIL: 30 pass incl. record and frozen; drc fails on the open tool row alone
release_1_4,top,release_b1,30.5,0,8.9,0,1068,5921.2,5305d76,make release; kratie_mro_b1 SIGNOFF FAIL: 31 pass incl. record frozen and faults; drc fails on the open tool row alone
release_1_4,top,release_b2,-4.1,-4.1,8.9,0,1068,5921.2,5305d76,make release; kratie_mro_b2 SIGNOFF FAIL: 29 pass incl. record frozen equiv and faults; slack electrical (32 pins over 80 ps at SS) and drc fail on their open rows
release_1_4,mro_part,release_1g,47.7,0,9.5,0,0,3660.9,5305d76,make release; mro_part_1g SIGNOFF PASS 30 checks incl. record and faults
release_1_4,top,release_1g,29.6,0,13.0,0,828,6552.7,5305d76,make release; kratie_mro_1g SIGNOFF FAIL: 28 pass; drc fails on the open tool row and record on three unrecorded bench figures
release_1_4,top,release_1g,29.6,0,13.0,0,828,6552.7,2dd5346,signoff run --release of kratie_mro_1g again on the release build with the three bench figures recorded; SIGNOFF FAIL: 29 pass incl. lock and record; drc fails on the open tool row alone
reset_crossing_1g,mro_part,signoff_1g,47.7,0,9.5,0,0,3660.9,89bacf9,make grade-1g-signoff-grade (--record) on the rebuilt machine; mro_part_1g SIGNOFF PASS 29 checks; figures equal release 1.4's
reset_crossing_1g,top,signoff_1g,5.2,0,14.0,0,984,6524.3,89bacf9,1G top from the reset-crossing copy; kratie_mro_1g SIGNOFF OPEN 28 pass; drc open on the tool row alone (984 M4.W.3 on 146 of 726 windows); worst setup cmp_data[16] into C1; own checks pass (floorplan again alone after a rebuild)
release_1_5,mro_part,release_a0,119.7,0,14.2,0,0,3467.3,e231d68,make release on a rebuilt machine; mro_part SIGNOFF PASS 30 checks incl. record and faults
release_1_5,top,release_a0,30.5,0,13.9,0,1068,5920.6,e231d68,make release; kratie_mro SIGNOFF FAIL: 29 pass incl. record; drc fails on the open tool row alone
release_1_5,mro_part,release_b0,119.7,0,9.2,0,0,3469.0,e231d68,make release; mro_part_b0 SIGNOFF PASS 30 checks incl. record and frozen
release_1_5,top,release_b0,30.5,0,8.9,0,1068,5921.2,e231d68,make release; kratie_mro_b0 SIGNOFF FAIL: 30 pass incl. record and frozen; drc fails on the open tool row alone
release_1_5,top,release_b1,30.5,0,8.9,0,1068,5921.2,e231d68,make release; kratie_mro_b1 SIGNOFF FAIL: 31 pass incl. record frozen and faults; drc fails on the open tool row alone
release_1_5,top,release_b2,-4.1,-4.1,8.9,0,1068,5921.2,e231d68,make release; kratie_mro_b2 SIGNOFF FAIL: 29 pass incl. record frozen equiv and faults; slack electrical and drc fail on their open rows
release_1_5,mro_part,release_1g,47.7,0,9.5,0,0,3660.9,e231d68,make release; mro_part_1g SIGNOFF PASS 30 checks incl. record and faults
release_1_5,top,release_1g,5.2,0,14.0,0,984,6524.3,e231d68,make release; kratie_mro_1g with the reset-crossing mend SIGNOFF FAIL: 29 pass incl. record; drc fails on the open tool row alone
stepping_c0,top,signoff_c0,22.7,0,12.6,0,954,6493.6,080093c,C0 top from the reset-crossing copy on the B0 partitions at B0's bars; kratie_mro_c0 SIGNOFF FAIL 28 pass (--record); drc on M4.W.3 alone before its tool row was listed; worst setup cmp_valid[2] into C1; eleven own checks pass
release_1_6,mro_part,release_a0,119.7,0,14.2,0,0,3467.3,7150643,make release; mro_part SIGNOFF PASS 30 checks incl. record
release_1_6,top,release_a0,30.5,0,13.9,0,1068,5920.6,7150643,make release; kratie_mro SIGNOFF FAIL: 29 pass incl. record; drc fails on the open tool row alone
release_1_6,mro_part,release_b0,119.7,0,9.2,0,0,3469.0,7150643,make release; mro_part_b0 SIGNOFF PASS 30 checks incl. record and frozen
release_1_6,top,release_b0,30.5,0,8.9,0,1068,5921.2,7150643,make release; kratie_mro_b0 SIGNOFF FAIL: 30 pass incl. record and frozen; drc fails on the open tool row alone
release_1_6,top,release_c0,22.7,0,12.6,0,954,6493.6,7150643,make release; kratie_mro_c0 SIGNOFF FAIL: 29 pass incl. record; drc fails on the open tool row alone (954 M4.W.3); eleven own checks pass
release_1_6,mro_part,release_1g,47.7,0,9.5,0,0,3660.9,7150643,make release; mro_part_1g SIGNOFF PASS 30 checks incl. record
release_1_6,top,release_1g,5.2,0,14.0,0,984,6524.3,7150643,make release; kratie_mro_1g with the reset-crossing mend SIGNOFF FAIL: 29 pass incl. record; drc fails on the open tool row alone
