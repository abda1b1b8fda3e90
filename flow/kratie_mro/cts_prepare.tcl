source [file join [file dirname [info script]] constant_ports.tcl]

# register file clock gates
# Each register file clock pin is driven by a clock gate of its own. The tree builder
# would give those gates a branch of their own, clocked well ahead of the flops around
# them, so their clock pins leave the clock net here and join the register tree's leaves
# in cts_done.tcl. The gated nets themselves are left as synthesis wrote them.

# The gate drives the pin alone, or through a clock buffer of its own (the wrapper's
# CLOCK_BUFFER choice).
proc pin_gate {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return {NULL NULL}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $driver NULL]
    }
    if {[string match BUF* $master]} {
      set gate [lindex [pin_gate [[$driver findITerm A] getNet]] 0]
      return [list $gate $driver]
    }
  }
  return {NULL NULL}
}

set ::register_file_gate_buffers {}
set ::memory_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    lassign [pin_gate [[$inst findITerm $pin] getNet]] gate buffer
    if {$gate eq "NULL"} {
      utl::error FLW 920 "[$inst getName]/$pin is not driven by a clock gate of its own"
    }
    if {$buffer ne "NULL"} {
      dict set ::register_file_gate_buffers [$gate getName] $buffer
    }
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    lappend ::memory_clock_gates [$inst getName] $pin [$gate getName]
  }
}
puts "clock tree: [expr {[llength $::memory_clock_gates] / 3}] register file clock gates held back"
