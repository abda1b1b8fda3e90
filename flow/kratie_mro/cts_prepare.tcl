source [file join [file dirname [info script]] constant_ports.tcl]

# register file clocks
# The tree builder would give the register files a branch of their own, clocked well ahead
# of the flops around them. Their clock pins leave the clock net here and join the
# register tree's leaves in cts_done.tcl.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "[$inst getName]/$pin is not on a clock net"
    }
    lappend ::memory_clock_pins [$inst getName] $pin [$net getName]
    $iterm disconnect
  }
}
puts "clock tree: [expr {[llength $::memory_clock_pins] / 3}] register file clock pins held back"
