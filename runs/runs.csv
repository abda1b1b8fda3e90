run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
kratie_mro_place,top,place,33.8,0,4.7,,,50854,016d697,ideal clocks; 5 scan chains; stopped on no supply terminals and 21 endpoints behind the scan_in false path
kratie_mro_place,top,place,0.1,0,3.7,,,50854,016d697,ideal clocks; bump pins; scan ports timed; floorplan check passes
kratie_mro_clock_tree,top,cts,1.3,0,12.0,,,,016d697,placed-partition views (clock pin 1432 fF): latency 721-835 ps and 1249 ps clock slew
kratie_mro_clock_tree,top,cts,43.3,0,12.0,,,50950,016d697,routed-partition views: latency 258-416 ps; clock slew 62 ps
kratie_mro_route,top,route,,,,14,491,,016d697,register files at x 313.092: M5 track 12 nm east of the pins
kratie_mro_route,top,route,,,,,1410,,016d697,register files at x 312.768: M5 track over the pins
kratie_mro_route,top,route,54.8,0,17.4,18,0,51155,016d697,register files at x 312.714: track 6 nm east of the pins; extracted slack after repair
