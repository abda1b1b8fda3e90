set report [open $::env(TIMING_REPORT).new w]
puts $report "mode $::env(TIMING_MODE)"
puts $report "corner $::env(TIMING_CORNER)"

foreach library $::env(TIMING_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# parasitics, the top's own and one set for each partition copy
foreach {instance spef} $::env(TIMING_SPEF) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Tie cells drive constants and an unloaded output drives nothing, so neither needs parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated unread
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set unannotated 0
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      incr unannotated
      puts $report "unannotated_driver [string trim $line]"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loaded [expr {$net ne "" && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0)}]
    if {$loaded && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr unannotated
      puts $report "unannotated_driver [get_full_name $pin]"
    }
  }
}
puts $report "unannotated $unannotated"

# The constraints are read as after the tree, so every clock is propagated.
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}

puts $report "setup_wns [worst_slack -max]"
puts $report "setup_tns [total_negative_slack -max]"
puts $report "hold_wns [worst_slack -min]"
puts $report "hold_tns [total_negative_slack -min]"
report_checks -path_delay max -group_path_count 3 -format end > $::env(TIMING_REPORT).setup_paths
report_checks -path_delay min -group_path_count 3 -format end > $::env(TIMING_REPORT).hold_paths

# clock network pins
set clock_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  incr clock_pins
  puts $report "slew [get_full_name $pin] [get_property $pin slew_max]"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    incr clock_pins
    puts $report "slew [get_full_name $source] [get_property $source slew_max]"
  }
}
puts $report "clock_pins $clock_pins"
puts $report "end"
close $report
file rename -force $::env(TIMING_REPORT).new $::env(TIMING_REPORT)
