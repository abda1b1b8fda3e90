set platform $::env(FLOW_HOME)/platforms/asap7
set rules $platform/rcx_patterns.rules
set out $::env(B1_OUT_DIR)

# libraries by corner
define_corners slow fast
foreach library $::env(B1_LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(B1_LIBERTY_FAST) {
  read_liberty -corner fast $library
}

# patched database
read_db $out/patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set patch_nets {}
set file [open $out/patch_nets.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set patch_nets [lindex $line 0] [lindex $line 1]
}
close $file

# wires of the patch nets from the scratch routing, op by op
set file [open $out/patch_wires.txt]
set encoder ""
foreach line [split [read $file] \n] {
  set fields [split $line " "]
  set op [lindex $fields 0]
  switch -- $op {
    net {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL" || ![dict exists $patch_nets [lindex $fields 1]]} {
        error "routed net [lindex $fields 1] is not a patch net of the database"
      }
      if {[$net getWire] ne "NULL"} {
        error "patch net [lindex $fields 1] has wires already"
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      $encoder newPath [$tech findLayer [lindex $fields 1]] [lindex $fields 2]
    }
    junction {
      $encoder newPath [lindex $fields 1] [lindex $fields 3]
    }
    short {
      $encoder newPathShort [lindex $fields 1] [$tech findLayer [lindex $fields 2]] [lindex $fields 3]
    }
    point {
      $encoder addPoint [lindex $fields 1] [lindex $fields 2]
    }
    point_ext {
      $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
    tech_via {
      $encoder addTechVia [$tech findVia [lindex $fields 1]]
    }
    via {
      set via [$block findVia [lindex $fields 1]]
      if {$via eq "NULL"} {
        error "block via [lindex $fields 1] is not in the patched database"
      }
      $encoder addVia $via
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 4]
    }
    end {
      $encoder end
      set encoder ""
    }
    "" {
    }
    default {
      error "unknown wire op $op"
    }
  }
}
close $file

# every patch net with two pins or more is routed
foreach net_name [dict keys $patch_nets] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "patch net $net_name has no wires"
  }
}

# layers of each patch net
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set patch_layers {}
foreach net_name [dict keys $patch_nets] {
  lappend patch_layers {*}[wire_layers [$block findNet $net_name]]
}
set patch_layers [lsort -unique $patch_layers]
foreach layer $patch_layers {
  if {$layer in {M7 M8 M9 Pad}} {
    error "a patch net uses $layer"
  }
}

# timing after the patch, from the patched wires
source $platform/setRC.tcl
set ::clock_tree_built 1
extract_parasitics -ext_model_file $rules
write_spef $out/b2.spef
read_sdc $::env(B1_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $out/b2.spef
}
set_case_analysis 0 [get_ports scan_en]

proc endpoint_slack {pattern} {
  set worst ""
  foreach cell [get_cells -quiet $pattern] {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$worst eq ""} {
      set worst [list $setup $hold [get_full_name $pin]]
    }
    if {$setup < [lindex $worst 0]} {
      lset worst 0 $setup
      lset worst 2 [get_full_name $pin]
    }
    lset worst 1 [expr {min([lindex $worst 1], $hold)}]
  }
  if {$worst eq ""} {
    error "no register D pin matches $pattern"
  }
  return $worst
}

set slack_after [open $out/slack_after.tsv w]
set endpoints [dict create]
foreach bank {0 1 2 3} {
  set unit "g_bank\[$bank\].u_bank"
  dict set endpoints bank${bank}_queues [list $unit.init_fill* $unit.init_read_ptr* $unit.dec_fill* \
    $unit.dec_read_ptr* $unit.dec_free*]
  dict set endpoints bank${bank}_issue [list $unit.r1\[*]
}
dict set endpoints credit_return {u_credit_return.stage*}
dict for {label pattern} $endpoints {
  lassign [endpoint_slack $pattern] setup hold pin
  puts $slack_after [format "%s\t%.1f\t%.1f\t%s" $label $setup $hold $pin]
  puts [format "B2 slack at %s: setup %.1f ps, hold %.1f ps (%s)" $label $setup $hold $pin]
}
close $slack_after
report_checks -path_delay max -corner slow -to [get_cells {g_bank[*].u_bank.init_fill* g_bank[*].u_bank.dec_fill*}] -fields {slew cap} -digits 1
report_checks -path_delay max -corner slow -to [get_cells {g_bank[*].u_bank.r1[*}] -fields {slew cap} -digits 1

# patch nets: length, driver and the worst slew at the slow corner
set file [open $out/patch_net_slew.tsv w]
foreach net_name [dict keys $patch_nets] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set driver ""
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} {
      set driver "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  puts $file [join [list $net_name [dict get $patch_nets $net_name] [format %.2f $length] $driver \
    [format %.1f $slew] [join [wire_layers $net] ,]] \t]
}
close $file

report_check_types -max_slew -violators
set slews [sta::max_slew_violation_count]

# B2 database
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc

set report [open $out/summary.txt w]
puts $report "patch nets routed: [dict size $patch_nets]"
puts $report "layers of the patch nets: [join $patch_layers { }]"
puts $report "max transition violations: $slews"
close $report
