# netlist and parasitics of a final database, for the hand-off
# Taps, fill and decoupling cells carry no logic and stay out of the netlist. The kit has
# one set of extraction rules, so the one extraction is written under each corner's name.
read_db $::env(HANDOFF_DB)

set die [[ord::get_db_block] getDieArea]
set outline [open $::env(HANDOFF_DIE) w]
puts $outline "[ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $outline

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_VERILOG)

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach spef $::env(HANDOFF_SPEF) {
  write_spef $spef
}
