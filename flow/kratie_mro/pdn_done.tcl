source [file join [file dirname [info script]] geometry.tcl]

# lift the M6 blockages that kept the grid off the partitions
set block [ord::get_db_block]
foreach inst [masters_of mro_part] {
  set box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[[$area getTechLayer] getName] eq "M6" && [$area xMin] == [$box xMin] && [$area yMin] == [$box yMin]
        && [$area xMax] == [$box xMax] && [$area yMax] == [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
