source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# east strip, released for the placement with pins
set east_strip [[ord::get_db_block] findRegion east_strip]
if {$east_strip eq "NULL"} {
  utl::error FLW 914 "no east_strip region to release"
}
foreach group [$east_strip getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $east_strip
