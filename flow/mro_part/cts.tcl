# clock wires
# The trunk runs on M5, whose resistance is well under the platform's clock wire value.
set_wire_rc -clock -layer M5

# register file clock gates
# Each register file clock pin is driven by a clock gate of its own. The tree builder
# would give those gates a macro tree of their own, clocked well ahead of the flops, so
# their clock pins leave the clock net for the build and join the register tree afterwards
# (post_cts.tcl). The gated nets themselves are left as synthesis wrote them.
set ::register_file_gates {}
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
      error "register file clocks: [$inst getName]/$pin is not driven by a clock gate of its own"
    }
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    lappend ::register_file_gates $inst $pin $gate
  }
}
puts "register files: [expr {[llength $::register_file_gates] / 3}] clock gates held off the tree"
