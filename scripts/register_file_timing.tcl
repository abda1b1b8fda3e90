foreach library $::env(RF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(RF_NETLIST)
link_design $::env(RF_TOP)
read_spef $::env(RF_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(RF_SDC) {
  read_sdc $sdc
}

set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $macros] == 0} {
  error "no register file in $::env(RF_TOP)"
}

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      continue
    }
    if {$worst eq "" || ($property eq "slew_max" ? $value > $worst : $value < $worst)} {
      set worst $value
      set ::worst_pin [get_full_name $pin]
    }
  }
  return $worst
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set clock_pins [get_pins -of_objects $macros -filter "name == rclk || name == wclk"]
set inputs [get_pins -of_objects $macros -filter "direction == input && name != rclk && name != wclk"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set flop_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF*" *] -filter "lib_pin_name == CLK"] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend flop_clocks $pin
  }
}

set report [open $::env(RF_REPORT).new w]
puts $report "macros [llength $macros]"
foreach {label pins property} [list \
    input_setup_ps $inputs slack_max input_hold_ps $inputs slack_min \
    output_setup_ps $outputs slack_max clock_slew_ps $clock_pins slew_max] {
  set value [worst $pins $property]
  if {$value eq ""} {
    error "no $label figure at the register files"
  }
  puts $report [format "%s %.1f %s" $label $value $::worst_pin]
}
puts $report [format "clock_arrival_ps %.1f" [mean_arrival $clock_pins]]
puts $report [format "flop_clock_arrival_ps %.1f" [mean_arrival $flop_clocks]]
puts $report "end"
close $report
file rename -force $::env(RF_REPORT).new $::env(RF_REPORT)
