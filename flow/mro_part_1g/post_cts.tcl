# trunk drivers
# In the grade's tree, two register-file buffers that post_cts.tcl hangs beside the leaf
# buffers share a BUFx12f trunk net, whose slew then came to 86 ps at placement and 82 ps
# routed, over the 80 ps clock-path limit. The drivers of the trunk nets below the root
# are raised to BUFx24 first, so that the register-file feeds are chosen on the stronger
# trunk. The root stays, because the clock port's driver would take the larger load.
set trunk_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set raised {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_[1-9][0-9]*_[0-9]+__f_clk_core$} [$inst getName]]} {
    $inst swapMaster $trunk_buffer
    lappend raised [$inst getName]
  }
}
puts "trunk drivers raised to BUFx24: [join $raised {, }]"

source $::env(PART_FLOW_DIR)/post_cts.tcl
