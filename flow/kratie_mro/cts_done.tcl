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

# register file clocks onto the nearest leaf, so that they are clocked with their flops
set leaves [register_leaves clk_core]
foreach {name pin old_net} $::memory_clock_pins {
  set iterm [[$block findInst $name] findITerm $pin]
  set box [[$block findInst $name] getBBox]
  set best NULL
  set best_distance 0
  foreach net $leaves {
    lassign [driver_point $net] - x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yCenter])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 921 "no register leaf of clk_core for $name/$pin"
  }
  $iterm connect $best
  puts [format "clock tree: %s/%s on %s, driver %.1f um away" $name $pin [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# timing against the built tree
# The constraints are read again so that the port budgets count from the tree's mean
# arrival. scan_en is then freed, so that hold on the shift paths between the chains'
# flops is repaired too; sign-off holds it by case analysis in each mode.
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
