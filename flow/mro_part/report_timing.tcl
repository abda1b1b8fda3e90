# stage report: timing at the slow and fast corners, clock arrivals, area
define_corners slow fast
foreach library $::env(REPORT_LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(REPORT_LIBERTY_FAST) {
  read_liberty -corner fast $library
}
read_db $::env(REPORT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Routed layouts are extracted; the port budgets are read once the parasitics are in,
# because they refer to the mean clock arrival.
proc annotate {} {
  switch $::env(REPORT_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extraction {
      extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    }
  }
}
set ::clock_tree_built 1
annotate
read_sdc $::env(REPORT_SDC)
annotate

set report [open $::env(REPORT_OUT) w]
puts $report [format "setup wns %.1f ps, tns %.1f ps (slow)" [worst_slack -max -corner slow] \
  [total_negative_slack -max -corner slow]]
puts $report [format "setup wns %.1f ps (fast)" [worst_slack -max -corner fast]]
puts $report [format "hold wns %.1f ps (fast), %.1f ps (slow)" [worst_slack -min -corner fast] \
  [worst_slack -min -corner slow]]

puts $report "\nslack_ps startpoint endpoint (slow setup)"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%8.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "\nslack_ps startpoint endpoint (fast hold)"
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%8.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew -corner slow
report_clock_skew -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
