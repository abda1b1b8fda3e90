# order-queue register files
# Two groups of four along the west and east edges, away from the channel on the south
# edge. Each group is two columns of two macros, stacked from the north edge. The outer
# column is flush with the core edge and the inner column stands 18 um in from it, which
# leaves rows of 14 um between the 2 um row halos, enough for taps. Every macro turns its
# pin edge towards the middle: MY in the west group, R0 in the east group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "macro placement: expected 8 register files, found [llength $macros]"
}

set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set column_gap 18.0

set west_columns [list $core_west [expr {$core_west + $macro_width + $column_gap}]]
set east_columns [list [expr {$core_east - $macro_width}] [expr {$core_east - 2 * $macro_width - $column_gap}]]
# place_macro snaps the pins onto the M4 tracks, so the rows start one track low to keep
# the north macros inside the core
set north_row [expr {$core_north - $macro_height - 0.048}]

# A column of two abutted macros is a 67 um wall for M2 to M4, and M6 over it is narrow
# beside the bands, so clock and scan enable nets whose loads lay on both sides went up
# to 150 um round it. The two macros of a column stand 6.48 um apart (three steps of the
# macro grid), which leaves a channel for M2 to M4 and 2.48 um of rows between the halos.
set row_gap 6.48
set rows [list $north_row [expr {$north_row - $macro_height - $row_gap}]]

set index 0
foreach {columns orientation} [list $west_columns MY $east_columns R0] {
  foreach x $columns {
    foreach y $rows {
      place_macro -macro_name [lindex $macros $index] -location [list $x $y] -orientation $orientation
      incr index
    }
  }
}
