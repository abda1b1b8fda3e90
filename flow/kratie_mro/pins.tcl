source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set part_w [dict get $geometry part_w]
set west_x [lindex [dict get $geometry u_part2] 0]
set east_x [lindex [dict get $geometry u_part3] 0]
set channel_x [expr {($west_x + $part_w + $east_x) / 2}]
set middle_y [expr {($die_y0 + $die_y1) / 2}]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spread pins evenly between two points of an edge, each on a track of its layer: M4 on
# the west and east edges, M5 on the north and south edges. The list runs from the first
# point to the second.
proc spread {names edge from to} {
  set block [ord::get_db_block]
  if {$edge in {west east}} {
    set layer [[ord::get_db_tech] findLayer M4]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set size {0.5 0.024}
  } else {
    set layer [[ord::get_db_tech] findLayer M5]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set size {0.024 0.5}
  }
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set target [expr {$from + $index * $step}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    switch $edge {
      west {set location [list [$die xMin] $best]}
      east {set location [list [$die xMax] $best]}
      south {set location [list $best [$die yMin]]}
      north {set location [list $best [$die yMax]]}
    }
    place_pin -pin_name $name -layer [$layer getName] -pin_size $size -force_to_die_boundary \
      -location [lmap value $location {ord::dbu_to_microns $value}]
    incr index
  }
}

# core clock and reset, west centre
spread clk_core west $middle_y $middle_y
spread rst_core_n west [expr {$middle_y - [um 2]}] [expr {$middle_y - [um 2]}]

# enqueue, north half of the west edge
spread [concat enq_valid enq_ready [bits enq_data 112]] west [expr {$die_y1 - [um 4]}] [expr {$middle_y + [um 6]}]

# dispatch, south half of the west edge
spread [concat dsp_valid dsp_ready [bits dsp_data 124]] west [expr {$middle_y - [um 6]}] [expr {$die_y0 + [um 4]}]

# completions, north edge over the vertical channel
spread [concat [bits cmp_valid 4] [bits cmp_data 56]] north [expr {$channel_x - [um 24]}] [expr {$channel_x + [um 24]}]

# releases, east edge, lane 0 at the north end
set quarter [expr {($core_y1 - $core_y0) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$core_y1 - $lane * $quarter - [um 2]}]
  set names [list "rel_valid\[$lane\]" "rel_ready\[$lane\]"]
  for {set i [expr {72 * $lane}]} {$i < 72 * ($lane + 1)} {incr i} {
    lappend names "rel_data\[$i\]"
  }
  spread $names east $top [expr {$top - $quarter + [um 4]}]
}

# free-handle return, its clock and the clk_bm scan chain, south edge below the east strip
set names [concat clk_bm rst_bm_n [bits frh_credit 2] [bits frh_valid 2] [bits frh_handle 24] \
  "scan_in\[20\]" "scan_out\[20\]"]
spread $names south [expr {$east_x + $part_w + [um 6]}] [expr {$core_x1 - [um 6]}]

# clk_core scan chains, south edge below the west strip
spread [concat scan_en [lrange [bits scan_in 21] 0 19] [lrange [bits scan_out 21] 0 19]] south \
  [expr {$core_x0 + [um 6]}] [expr {$west_x - [um 6]}]
