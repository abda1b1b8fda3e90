# placed timing at the slow and fast corners, and the layout as DEF for sign-off and pictures
define_corners slow fast
foreach library $::env(PLACED_LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(PLACED_LIBERTY_FAST) {
  read_liberty -corner fast $library
}
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(PLACED_REPORT) w]
puts $report [format "wns %.1f ps (slow)" [worst_slack -max -corner slow]]
puts $report [format "tns %.1f ps (slow)" [total_negative_slack -max -corner slow]]
puts $report [format "hold wns %.1f ps (fast)" [worst_slack -min -corner fast]]

# cell counts, spares apart from the logic
set logic_cells 0
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  } elseif {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr logic_cells
  }
}
puts $report "cells $logic_cells logic, $spare_cells spare"

# worst endpoints, one path each
puts $report "\nslack_ps startpoint endpoint"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%8.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_design_area
write_def $::env(PLACED_DEF)

# faults that stop the flow: unconstrained endpoints, illegal placement, open supplies
with_output_to_variable setup_report {check_setup -verbose}
puts $setup_report
set faults {}
if {[regexp {unconstrained endpoints} $setup_report]} {
  lappend faults "unconstrained endpoints"
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}
if {[llength $faults]} {
  file delete $::env(PLACED_DEF)
  error "placed layout: [join $faults {; }]"
}
