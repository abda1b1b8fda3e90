# register file clocks
# Each register file gets a strong buffer beside its clock pins, which load it with 50 fF.
# The buffer is fed from the net that feeds the nearest leaf buffer, and then moved up the
# tree one level at a time while that brings its clock nearer to 10 ps before the mean
# arrival at the flops. Its inputs need 50 ps of hold, and routing made the buffer slower
# than its estimate, so an early clock keeps the delay chains in front of them short.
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

proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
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
    if {$register_file_arrival - $earlier > $arrival - $register_file_arrival} {
      $input disconnect
      $input connect $child
      estimate_parasitics -placement
      break
    }
    set arrival $earlier
  }
  puts [format "%s: fed from %s, clock arrival %.1f ps" [get_full_name $buffer] \
    [[$input getNet] getName] $arrival]
}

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
