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
# Each register file gets a buffer of its own beside its clock pins, fed from the net that
# feeds the nearest leaf buffer, so that it is clocked with the flops around it. Its two
# clock pins on that leaf instead would load the leaf past the clock slew limit. The two
# pins take 50 fF, on which the leaves' BUFx12f in RVT gave 80.6 ps at the slow corner, so
# the buffer is the LVT BUFx16f.
set register_file_buffer BUFx16f_ASAP7_75t_L
set leaves [register_leaves clk_core]
set memories {}
foreach {name pin old_net} $::memory_clock_pins {
  dict lappend memories $name $pin
}
dict for {name pins} $memories {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set buffer_x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
  set buffer_y [$box yCenter]
  set best NULL
  set best_distance 0
  foreach net $leaves {
    lassign [driver_point $net] - x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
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
  foreach pin $pins {
    [$inst findITerm $pin] connect $feed
  }
  set label [string map {. _} $name]
  set load_pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "name =~ *clk"]
  insert_buffer -buffer_cell $register_file_buffer -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] \
    -buffer_name clock_buffer_$label -net_name clock_net_$label
  puts [format "clock tree: %s on a %s beside it, fed from %s" $name $register_file_buffer \
    [$feed getName]]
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
