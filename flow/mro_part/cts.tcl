# clock wires
# The trunk runs on M5, whose resistance is well under the platform's clock wire value.
set_wire_rc -clock -layer M5

# register file clocks
# The tree builder would give the register files a macro tree of their own, clocked well
# ahead of the flops. Their clock pins leave the clock net for the build and join the
# register tree afterwards (post_cts.tcl).
set ::register_file_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      lappend ::register_file_clock_pins $iterm
    }
  }
}
puts "register files: [llength $::register_file_clock_pins] clock pins held off the tree"
