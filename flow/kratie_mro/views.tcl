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

# abstract
# Every layer up to M9 carries the top's wires or its supply mesh over the whole die, so
# each is closed; the supply pins are the bump pads on M9.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
