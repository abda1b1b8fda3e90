# timing view of one corner
# One corner a session: with several loaded, every view takes the slow clock-to-output.
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::timing_views 1

# A routed partition is extracted and timed with its tree; the port budgets then refer to
# the mean clock arrival, so the SDC is read once the parasitics are in.
if {$::env(VIEW_PARASITICS) eq "extraction"} {
  set ::clock_tree_built 1
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  read_sdc $::env(VIEW_SDC)
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}
write_timing_model -library_name mro_part_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# abstract
if {[info exists ::env(VIEW_LEF)]} {
  # The top sees M1 to M4 closed over the whole partition, M5 closed above the pin row, and
  # M6 closed outside the bands, which stay open for the top's buses. The band obstructions
  # themselves are for the partition's router and leave the abstract.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set m6 [$tech findLayer M6]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] [$core yMin] [$die xMax] [$die yMax]

  set dbu [$block getDbUnitsPerMicron]
  set open_from [$die yMin]
  foreach {name low high} [[odb::dbStringProperty_find $block m6_bands] getValue] {
    odb::dbObstruction_create $block $m6 [$die xMin] $open_from [$die xMax] [expr {round($low * $dbu)}]
    set open_from [expr {round($high * $dbu)}]
  }
  odb::dbObstruction_create $block $m6 [$die xMin] $open_from [$die xMax] [$die yMax]
  write_abstract_lef $::env(VIEW_LEF)
}
