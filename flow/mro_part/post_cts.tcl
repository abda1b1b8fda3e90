# register file clocks
# Each register file gets a strong buffer beside its clock pins, which load it with 50 fF.
# The buffer is fed from the net that feeds the nearest leaf buffer, and then moved up the
# tree one level at a time while that brings its clock nearer to 10 ps before the mean
# arrival at the flops, because its inputs need 50 ps of hold. A move that takes the slew
# on the new feed over 64 ps (four fifths of the clock-path limit) is taken back: the
# trunk nets have no room for a long branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register_file_buffer BUFx12f_ASAP7_75t_L

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net that feeds a net's driving buffer; NULL at the clock port or behind a clock gate
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set net [parent_net $net]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc feed_slew {pin} {
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# leaves across register files
# A leaf whose flops lie on both sides of a register file is routed round the macro, since
# M2 to M4 are blocked over it and M6 is crowded there. One such leaf behind a clock gate
# took a 70 um detour and reached 63 ps at the typical corner on a BUFx12f. Such leaves
# are driven by a BUFx24, which gives about 30% less slew on that load. Moving the far
# flops to a buffer of their own only moved the detour to the net above, whose driver is
# weaker.
set register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend register_files [$inst getBBox]
  }
}
set strong_leaf_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || [llength $xs] < 2} {
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  foreach box $register_files {
    if {[$box xMin] > $west && [$box xMax] < $east && [$box yMin] < $north && [$box yMax] > $south} {
      [$driver getInst] swapMaster $strong_leaf_buffer
      puts "clock tree: [$net getName] crosses a register file, [[$driver getInst] getName] is now a BUFx24"
      break
    }
  }
}

set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      if {[ungated $net]} {
        lappend leaf_buffers [$driver getInst]
      }
      break
    }
  }
}
puts "register tree: [llength $leaf_buffers] ungated leaf buffers"

set buffers {}
foreach {rclk wclk} $::register_file_clock_pins {
  set macro [$rclk getInst]
  set box [$macro getBBox]
  set pin_box [$rclk getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMax] + 3 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMin] - 3 * $dbu}]
  }

  set nearest NULL
  set best 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  $rclk connect $feed
  $wclk connect $feed

  set macro_name [$macro getName]
  set label [string map {\\ "" [ _ ] _ . _} $macro_name]
  set pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $macro_name]] -filter "name =~ *clk"]
  set buffer [insert_buffer -buffer_cell $register_file_buffer -load_pins $pins \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clock_buffer_$label -net_name clock_net_$label]
  lappend buffers $buffer $pins
}
global_connect

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set flop_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
set flop_arrival [clock_arrival $flop_clock_pins]
puts [format "flops: mean clock arrival %.1f ps" $flop_arrival]
set register_file_arrival [expr {$flop_arrival - 10}]

foreach {buffer pins} $buffers {
  set input [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
  set arrival [clock_arrival $pins]
  while {$arrival > $register_file_arrival} {
    set parent [parent_net [$input getNet]]
    if {$parent eq "NULL"} {
      break
    }
    set child [$input getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set earlier [clock_arrival $pins]
    if {$register_file_arrival - $earlier > $arrival - $register_file_arrival
        || [feed_slew [get_pins -of_objects $buffer -filter "direction == input"]] > 64} {
      $input disconnect
      $input connect $child
      estimate_parasitics -placement
      break
    }
    set arrival $earlier
  }
  puts [format "%s: fed from %s, clock arrival %.1f ps, feed slew %.1f ps" [get_full_name $buffer] \
    [[$input getNet] getName] $arrival [feed_slew [get_pins -of_objects $buffer -filter "direction == input"]]]
}

# scan enable tree
# The functional SDC holds scan_en low by case analysis, under which its tree carries no
# slew and no repair sees it. Its limits are repaired here with the hold lifted, aiming
# at 60 ps because routed wires added up to 85 ps to the 80 ps that a margin of 20% left.
# The repaired tree is then held as it stands, because setup repair, which sees it as
# untimed, had taken out most of its buffers again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20

set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_enable_nets]} {incr index} {
  set net [lindex $scan_enable_nets $index]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend scan_enable_nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan enable tree: [llength $scan_enable_nets] nets held"

# port buffers
# Sign-off wants a buffer at every port. Synthesis left one input without it, and later
# repairs can merge one into the gate behind it, so each port gets one here and keeps it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      set buffered 1
    }
  }
  if {!$buffered} {
    set label [string map {\\ "" [ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$label -net_name port_net_$label]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers: $port_buffers added"
global_connect

# port budgets after the tree
# With the tree built the SDC refers the port delays to the mean clock arrival of the
# registers, so it is read again before the repair.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PART_FUNC_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
