source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [top_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set part_w [dict get $geometry part_w]
set part_h [dict get $geometry part_h]

# partitions
# The south copies are mirrored about X, so every partition's interface pins face the
# horizontal channel.
set partitions [masters_of mro_part]
if {[llength $partitions] != 4} {
  utl::error FLW 902 "expected four mro_part instances, found [llength $partitions]"
}
foreach inst $partitions {
  set name [$inst getName]
  lassign [dict get $geometry $name] x y orient
  place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
}

set west_x [lindex [dict get $geometry u_part2] 0]
set east_x [lindex [dict get $geometry u_part3] 0]
set south_y [lindex [dict get $geometry u_part2] 1]
set north_y [lindex [dict get $geometry u_part0] 1]
set channel_x0 [expr {$west_x + $part_w}]
set channel_y0 [expr {$south_y + $part_h}]

# vertical channel
# Its rows would be too short to hold taps, so they are removed along with a hard blockage;
# the horizontal channel keeps its full-length rows.
set vertical_channel [list \
  [list $channel_x0 $south_y $east_x [expr {$south_y + $part_h}]] \
  [list $channel_x0 $north_y $east_x [expr {$north_y + $part_h}]]]
foreach area $vertical_channel {
  create_blockage -region [lmap value $area {ord::dbu_to_microns $value}]
}

set site [core_site]
set site_w [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set hit 0
  foreach area $vertical_channel {
    lassign $area x0 y0 x1 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      set hit 1
      break
    }
  }
  if {!$hit} {
    continue
  }
  set name [$row getName]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set left_sites [expr {($x0 - $row_x0) / $site_w}]
  set right_x [snap_up $x1 $site_w $row_x0]
  set right_sites [expr {($row_x1 - $right_x) / $site_w}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_w
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_w
  }
}

# reference-count memories
# They stand in one column in the east strip with their pins facing west to the bank logic,
# and leave a band along the east edge for the release output stages. The two nearest the
# horizontal channel clear it by the row keep-out, so its rows run through.
set memories [masters_of fakeregfile_128x64]
if {[llength $memories] != 4} {
  utl::error FLW 903 "expected four fakeregfile_128x64 instances, found [llength $memories]"
}
set memory_w [[[lindex $memories 0] getMaster] getWidth]
set memory_h [[[lindex $memories 0] getMaster] getHeight]
lassign [macro_grid [[lindex $memories 0] getMaster] 1] grid_x grid_y
set halo_y [um [lindex $::env(MACRO_ROWS_HALO_Y) 0]]
set spacing [um 14.0]
set release_band [um 20.0]

# Their pins are reached by a short M4 stub from the M5 track 6 nm east of the pin centre,
# seven sites past a point of the access grid. With a track right over a pin the via's M4
# enclosure comes within the spacing of the macro's own M4 straps, and the router fails.
set pin_shift [expr {7 * $site_w}]
set memory_x [expr {[snap_down [expr {$core_x1 - $release_band - $memory_w - $pin_shift}] $grid_x $core_x0] + $pin_shift}]
set memory_y(1) [snap_up [expr {$north_y + $halo_y}] $grid_y]
set memory_y(0) [snap_up [expr {$memory_y(1) + $memory_h + $spacing}] $grid_y]
set memory_y(2) [snap_down [expr {$channel_y0 - $halo_y - $memory_h}] $grid_y]
set memory_y(3) [snap_down [expr {$memory_y(2) - $spacing - $memory_h}] $grid_y]
if {$memory_y(0) + $memory_h > $core_y1 || $memory_y(3) < $core_y0} {
  utl::error FLW 904 "the memory column does not fit in the east strip"
}

foreach inst $memories {
  if {![regexp {u_rc_(\d+)} [$inst getName] -> bank]} {
    utl::error FLW 905 "[$inst getName] is not a reference-count bank"
  }
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns $memory_x] [ord::dbu_to_microns $memory_y($bank)]] \
    -orientation R0
  $inst setPlacementStatus FIRM
}

# placement check
foreach inst [concat $partitions $memories] {
  set box [$inst getBBox]
  if {([$box xMin] - $core_x0) % $site_w || ([$box yMin] - $core_y0) % [$site getHeight]} {
    utl::error FLW 906 "[$inst getName] is off the placement grid"
  }
  puts [format "%-20s %10.3f %10.3f %s" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
