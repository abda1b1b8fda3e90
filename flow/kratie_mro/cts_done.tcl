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
# two gates of a register file share a buffer beside them, fed from the net that feeds
# the nearest leaf buffer, so that the pins are clocked with the flops around them. The
# gates' clock pins (5.6 fF each) on that net instead would load it past the clock slew
# limit.
set register_file_buffer BUFx12f_ASAP7_75t_L
set leaves [register_leaves clk_core]
set memories {}
foreach {name pin gate_name} $::memory_clock_gates {
  dict lappend memories $name $pin $gate_name
}
set row_height [ord::microns_to_dbu 0.27]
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
    [$gate findITerm CLK] connect $feed
    lappend gates $gate
    lappend gate_pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $gate_name]] -filter "lib_pin_name == CLK"]
    incr row
  }
  set label [string map {. _ \\ "" [ _ ] _} $name]
  insert_buffer -buffer_cell $register_file_buffer -load_pins $gate_pins \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clock_buffer_$label -net_name clock_net_$label
  foreach gate $gates {
    $gate setDoNotTouch 1
  }
  puts [format "clock tree: %s gated beside its pins, on a %s fed from %s" $name \
    $register_file_buffer [$feed getName]]
}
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
