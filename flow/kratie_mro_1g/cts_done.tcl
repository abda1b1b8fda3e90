# clock slew
# The grade's top tree left one buffer input at 84.8 ps routed, over the 80 ps clock-path
# limit, where the 900 MHz trees stayed under 75 ps. The placement estimate put no clock
# net of that tree above 63 ps, so routing adds about a third. Each buffer that drives a
# clock net whose estimated slew passes 50 ps is raised one size, in its own threshold,
# until none does, before the timing repair of cts_done.tcl.
set block [ord::get_db_block]
set clock_buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}

proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach pin [get_pins -quiet $name] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
  set raised {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUFx([0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> size vt]} {
      continue
    }
    if {[clock_net_slew $net] <= 50} {
      continue
    }
    set index [lsearch $clock_buffer_sizes $size]
    if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
      continue
    }
    set master [[ord::get_db] findMaster BUFx[lindex $clock_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
    if {$master ne "NULL"} {
      $driver swapMaster $master
      lappend raised [$driver getName]
    }
  }
  puts "clock slew pass $pass: [llength $raised] buffers raised [join $raised {, }]"
  if {![llength $raised]} {
    break
  }
  estimate_parasitics -placement
}

source $::env(TOP_FLOW_DIR)/cts_done.tcl
