# timing view of one corner
# One corner a session: with several loaded, every view takes the slow clock-to-output.
# The partitions are timed by their own views of the same corner, and the wires by the
# hand-off parasitics of the same database.
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# The port budgets refer to the mean clock arrival, so the constraints are read once the
# wires are in, and the wires again after them, because a load that the constraints set
# is timed wrongly until the parasitics are read once more.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name kratie_mro_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# hold at the inputs as the timer reads it
# The timing model follows no arc from one output of a cell to another, such as a full
# adder's CON to SN, so where the shortest path from an input takes one, its hold table
# asks too little (3.9 ps at rel_ready[2] in B0). The timer's own constraint at each input
# is written beside the view, from ports and clock pins without transition as the model's
# first table entry has them, and the delivered view is raised to it. The uncertainty is
# taken off, which the view does not carry.
set_clock_uncertainty -hold 0 [all_clocks]
set holds [open $::env(VIEW_HOLDS).new w]
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  foreach edge {rise fall} {
    foreach path [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 1] {
      if {[get_ports -quiet [get_full_name [get_property $path endpoint]]] ne ""} {
        continue
      }
      set clock [get_full_name [get_property $path endpoint_clock]]
      set start [lindex [get_property $path points] 0]
      set hold [expr {[get_property $start arrival] - [get_property $path slack]}]
      puts $holds "[get_full_name $port] $edge $clock [format %.3f $hold]"
    }
  }
}
close $holds
file rename -force $::env(VIEW_HOLDS).new $::env(VIEW_HOLDS)

# abstract
# Every layer up to M9 carries the top's wires or its supply mesh over the whole die, so
# each is closed; the supply pins are the bump pads on M9.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
