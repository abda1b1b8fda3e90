source [file join [file dirname [info script]] constant_ports.tcl]

# register file clock gates
# Each register file clock pin is driven by a clock gate of its own. The tree builder
# would give those gates a branch of their own, clocked well ahead of the flops around
# them, so their clock pins leave the clock net here and join the register tree's leaves
# in cts_done.tcl. The gated nets themselves are left as synthesis wrote them.
set ::memory_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set gate NULL
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "NULL" || [llength [$net getITerms]] != 2} {
      utl::error FLW 920 "[$inst getName]/$pin is not driven by a clock gate of its own"
    }
    if {[[$gate findITerm CLK] getNet] eq "NULL"} {
      utl::error FLW 922 "the clock gate of [$inst getName]/$pin is not on a clock net"
    }
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    lappend ::memory_clock_gates [$inst getName] $pin [$gate getName]
  }
}
puts "clock tree: [expr {[llength $::memory_clock_gates] / 3}] register file clock gates held back"
