set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# register tree leaves
# Walk down from the clock port through the tree's buffers and inverters, never through a
# clock gate, and keep the nets of even polarity that clock registers.
proc register_leaves {port} {
  set leaves {}
  set front [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      set clocks_registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          set clocks_registers 1
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
            }
          }
        }
      }
      if {$clocks_registers && !$inverted} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list 1 [$box xCenter] [$box yCenter]]
}

# register file clocks
# Each register file clock pin has its own strong clock gate, placed beside the pin. The
# two gates of a register file share a buffer beside them, first fed from the net that
# feeds the nearest leaf buffer. The gates' clock pins (5.6 fF each) on that net instead
# would load it past the clock slew limit.
set register_file_buffer BUFx12f_ASAP7_75t_L
set leaves [register_leaves clk_core]
set memories {}
foreach {name pin gate_name} $::memory_clock_gates {
  dict lappend memories $name $pin $gate_name
}
set row_height [ord::microns_to_dbu 0.27]
set buffers {}
set all_gates {}
dict for {name pin_gates} $memories {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm rclk] getBBox]
  set east [expr {[$pin_box xCenter] > [$box xCenter]}]
  if {$east} {
    set gate_x [expr {[$box xMax] + [ord::microns_to_dbu 2.5]}]
    set buffer_x [expr {$gate_x + [ord::microns_to_dbu 3.5]}]
  } else {
    set gate_x [expr {[$box xMin] - [ord::microns_to_dbu 2.5]}]
    set buffer_x [expr {$gate_x - [ord::microns_to_dbu 3.5]}]
  }
  set pin_y [$pin_box yCenter]
  set best NULL
  set best_distance 0
  foreach net $leaves {
    lassign [driver_point $net] - x y
    set distance [expr {abs($x - $gate_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 921 "no register leaf of clk_core for $name"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set row 0
  set gates {}
  set gate_pins {}
  foreach {pin gate_name} $pin_gates {
    set gate [$block findInst $gate_name]
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {$east ? $gate_x : $gate_x - $width}] [expr {$pin_y - $row * $row_height}]
    $gate setPlacementStatus PLACED
    if {[dict exists $::register_file_gate_buffers $gate_name]} {
      set gate_buffer [dict get $::register_file_gate_buffers $gate_name]
      set buffer_width [[$gate_buffer getMaster] getWidth]
      $gate_buffer setLocation [expr {$east ? $gate_x - $buffer_width : $gate_x}] [expr {$pin_y - $row * $row_height}]
      $gate_buffer setPlacementStatus PLACED
      lappend gates $gate_buffer
    }
    [$gate findITerm CLK] connect $feed
    lappend gates $gate
    lappend gate_pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $gate_name]] -filter "lib_pin_name == CLK"]
    incr row
  }
  set label [string map {. _ \\ "" [ _ ] _} $name]
  set buffer [insert_buffer -buffer_cell $register_file_buffer -load_pins $gate_pins \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clock_buffer_$label -net_name clock_net_$label]
  set macro_pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "name == rclk || name == wclk"]
  lappend buffers $buffer $macro_pins
  lappend all_gates {*}$gates
}
global_connect

# clock aim
# The gate adds about 44 ps to the pins' clock, so the buffer's feed and size are chosen
# as in the partition: of the feeds from the nearest leaf's net up to two levels above it,
# and six sizes, the pair that brings the pins nearest 10 ps before the mean arrival at
# the registers that launch into the register file, because its inputs need 50 ps of hold.
# A feed above the leaf's own whose slew would pass 64 ps is not taken, and the choice is
# made twice over, since each buffer loads the feeds of the others.
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
      return NULL
    }
  }
  return NULL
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

proc launch_clock_pins {macro_pins} {
  set macro [get_cells -of_objects [lindex $macro_pins 0]]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != rclk && name != wclk"]
  set clocks {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set master [get_property $cell ref_name]
    if {[regexp {^(SDFH|DFF)} $master]} {
      lappend clocks {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  return $clocks
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Spare flops have their clock tied low and no arrival, so they are left out.
set flop_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF*" *] \
  -filter "lib_pin_name == CLK"] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend flop_clock_pins $pin
  }
}
set flop_arrival [clock_arrival $flop_clock_pins]
set buffer_sizes [lmap size {2 3 4f 6f 12f 16f} {[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L}]
set buffer_feeds {}
foreach {buffer pins} $buffers {
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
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
    set inst [$block findInst [get_full_name $buffer]]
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
    puts [format "clock tree: pass %d, %s: %s fed from %s, clock arrival %.1f ps, aim %.1f ps, feed slew %.1f ps" \
      $pass [get_full_name $buffer] [$master getName] [$feed getName] $arrival $aim $slew]
  }
}
foreach gate $all_gates {
  $gate setDoNotTouch 1
}

# input port buffers
# Sign-off wants a buffer at every port. Timing repair after the tree took the stock
# flow's buffer off rel_ready[0] once, so each input's buffers are held from here on, and
# an input whose net reaches logic gets a buffer in front of all its loads. Delay cells
# count as buffers.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] eq "scan_en"} {
    continue
  }
  set buffers {}
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      set logic 1
    }
  }
  if {$logic} {
    set label [string map {\\ "" [ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$label -net_name port_net_$label]
    set buffers [list [$block findInst [get_full_name $buffer]]]
    incr port_buffers
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}
puts "clock tree: $port_buffers input port buffers added"
global_connect

# timing against the built tree
# The constraints are read again so that the port budgets count from the tree's mean
# arrival. scan_en is then freed, so that hold on the shift paths between the chains'
# flops is repaired too. Sign-off holds it by case analysis in each mode.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
