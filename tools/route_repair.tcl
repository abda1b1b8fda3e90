# repair after detailed routing
# Hold at the register file inputs and at the boundary moved by up to 24 ps from the
# global-route estimate to extraction. The router's own repair works on extracted wires,
# routes what it changed and takes back rounds that made things worse.
repair_routed_timing -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# scan enable tree after routing
# Where the tree is held since the clock tree step (the partition), the functional SDC
# also holds scan_en low, so the round above sees none of its slews. Detours round the
# register files took some of its nets to 140 ps once routed. For one more round, which
# repairs limits only, the hold is lifted and the port is taken out of timing by a false
# path. Both come back after it, the hold on the buffers that are left.
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port ne "NULL" && [[$scan_enable_port getNet] isDoNotTouch]} {
  set scan_enable [get_ports scan_en]
  set held_nets [list [$scan_enable_port getNet]]
  set held_insts {}
  for {set index 0} {$index < [llength $held_nets]} {incr index} {
    set net [lindex $held_nets $index]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [$inst isDoNotTouch] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend held_insts [$inst getName]
        lappend held_nets [[$inst findITerm Y] getNet]
      }
    }
  }
  unset_case_analysis $scan_enable
  set_false_path -from $scan_enable
  repair_routed_timing -skip_hold -rounds 2 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
  unset_path_exceptions -from $scan_enable
  set_case_analysis 0 $scan_enable
  foreach name $held_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
      [[$inst findITerm A] getNet] setDoNotTouch 1
    }
  }
  [$scan_enable_port getNet] setDoNotTouch 1
  puts "scan enable tree: [llength $held_insts] buffers released for the limits round"
}
