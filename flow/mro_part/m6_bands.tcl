# m6 bands for the top
# The bands are set in the flow's settings. The partition's own wires are kept out of them
# by routing obstructions, and the power grid puts no M6 strap there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set band_count $::env(M6_BAND_COUNT)
set band_pitch $::env(M6_BAND_PITCH)
set band_height $::env(M6_BAND_HEIGHT)

set band_list {}
for {set index 0} {$index < $band_count} {incr index} {
  set name "m6_band_[expr {$index + 1}]"
  set middle [expr {$die_middle + ($index - ($band_count - 1) / 2.0) * $band_pitch}]
  set low [expr {$middle - $band_height / 2.0}]
  set high [expr {$low + $band_height}]
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($low * $dbu)}] \
    [$die xMax] [expr {round($high * $dbu)}]
  lappend band_list $name $low $high
  puts [format "%s: M6 kept free from y %.3f to %.3f um" $name $low $high]
}

# the power grid reads the bands back from the database
odb::dbStringProperty_create $block m6_bands $band_list
