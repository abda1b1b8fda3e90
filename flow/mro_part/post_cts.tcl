# register file clocks
# Each register file clock pin has its own strong clock gate, placed beside the pin, and
# the two gates of a register file share a buffer beside them. The buffer's feed and size
# aim the pins' clock at 10 ps before the mean arrival at the registers that launch into
# the register file, because its inputs need 50 ps of hold. A feed above the nearest leaf's own whose slew would
# pass 64 ps (four fifths of the clock-path limit) is not taken: the trunk nets have no
# room for a long branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

set macro_gates {}
foreach {macro pin gate} $::register_file_gates {
  dict lappend macro_gates $macro $pin $gate
}

# A gate's clock pin is 5.6 fF, so four gates on one leaf net took its slew to 80 ps. The
# two gates of a register file therefore share a buffer, which joins the tree instead.
set register_file_buffer BUFx12f_ASAP7_75t_L
set buffers {}
set gates {}
dict for {macro pin_gates} $macro_gates {
  set box [$macro getBBox]
  set pin_box [[$macro findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]
  if {$east} {
    set gate_x [expr {[$box xMax] + round(2.5 * $dbu)}]
    set buffer_x [expr {$gate_x + round(3.5 * $dbu)}]
  } else {
    set gate_x [expr {[$box xMin] - round(2.5 * $dbu)}]
    set buffer_x [expr {$gate_x - round(3.5 * $dbu)}]
  }

  set nearest NULL
  set best 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]

  # the two gates stand one above the other, the read gate at the pins' height
  set row 0
  set gate_pins {}
  set pins {}
  foreach {pin gate} $pin_gates {
    set gate_y [expr {$pin_y - $row * round(0.27 * $dbu)}]
    set gate_width [[$gate getMaster] getWidth]
    $gate setLocation [expr {$east ? $gate_x : $gate_x - $gate_width}] $gate_y
    $gate setPlacementStatus PLACED
    if {[dict exists $::register_file_gate_buffers [$gate getName]]} {
      set gate_buffer [dict get $::register_file_gate_buffers [$gate getName]]
      set buffer_width [[$gate_buffer getMaster] getWidth]
      $gate_buffer setLocation [expr {$east ? $gate_x - $buffer_width : $gate_x}] $gate_y
      $gate_buffer setPlacementStatus PLACED
      lappend gates $gate_buffer
    }
    [$gate findITerm CLK] connect $feed
    lappend gate_pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$gate getName]]] -filter "lib_pin_name == CLK"]
    lappend pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$macro getName]]] -filter "name == $pin"]
    lappend gates $gate
    incr row
  }
  set label [string map {\\ "" [ _ ] _ . _} [$macro getName]]
  set buffer [insert_buffer -buffer_cell $register_file_buffer -load_pins $gate_pins \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clock_buffer_$label -net_name clock_net_$label]
  lappend buffers $buffer $pins
}
global_connect

set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Spare flops have their clock tied low and no arrival, so they are left out.
set flop_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend flop_clock_pins $pin
  }
}
set flop_arrival [clock_arrival $flop_clock_pins]
puts [format "flops: mean clock arrival %.1f ps" $flop_arrival]

# the registers that launch into a register file, whose mean clock the aim follows
proc launch_clock_pins {macro_pins} {
  set macro [get_cells -of_objects [lindex $macro_pins 0]]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != rclk && name != wclk"]
  set clocks {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set master [get_property $cell ref_name]
    if {[string match SDFH* $master]} {
      lappend clocks {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  return $clocks
}

# Each step up the tree moves the pins' clock by a whole buffer stage, about 40 ps, so the
# buffer's size is chosen with its feed: of the feeds from the nearest leaf's net up to
# two levels above it, and six sizes, the pair that brings the pins nearest the aim. The
# choice is made twice over, since each buffer loads the feeds of the others.
set buffer_sizes [lmap size {2 3 4f 6f 12f 16f} {[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L}]
set buffer_feeds {}
foreach {buffer pins} $buffers {
  set input [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
  set feeds [list [$input getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set parent [parent_net [lindex $feeds end]]
    if {$parent eq "NULL"} {
      break
    }
    lappend feeds $parent
  }
  dict set buffer_feeds [get_full_name $buffer] $feeds
}
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach {buffer pins} $buffers {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set input [$inst findITerm A]
    set feeds [dict get $buffer_feeds [get_full_name $buffer]]
    set launch [launch_clock_pins $pins]
    set aim [expr {([llength $launch] ? [clock_arrival $launch] : $flop_arrival) - 10}]
    set best {}
    set best_error 1e9
    foreach feed $feeds {
      $input disconnect
      $input connect $feed
      foreach master $buffer_sizes {
        $inst swapMaster $master
        estimate_parasitics -placement
        set arrival [clock_arrival $pins]
        set slew [feed_slew [get_pins -of_objects $buffer -filter "direction == input"]]
        if {$feed ne [lindex $feeds 0] && $slew > 64} {
          continue
        }
        set error [expr {abs($arrival - $aim)}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $feed $master $arrival $slew]
        }
      }
    }
    lassign $best feed master arrival slew
    $input disconnect
    $input connect $feed
    $inst swapMaster $master
    puts [format "pass %d, %s: %s fed from %s, clock arrival %.1f ps, aim %.1f ps, feed slew %.1f ps" \
      $pass [get_full_name $buffer] [$master getName] [$feed getName] $arrival $aim $slew]
  }
}
estimate_parasitics -placement
foreach gate $gates {
  $gate setDoNotTouch 1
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
