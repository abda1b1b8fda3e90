# spare cell islands
# Each island holds one gate of every function a metal-only change is expected to need,
# a scan flop and the tie cell that holds all their inputs low. The islands stand on a
# grid over the standard-cell rows and are fixed at once, so the global placement that
# follows spreads the logic around them and no later stage moves them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(SPARE_VT)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

set island_cells {
  nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  nand3 NAND3x1 nor3 NOR3x1 nand4 NAND4xp75 nor4 NOR4xp75
  inv_0 INVx2 inv_1 INVx2 aoi21 AOI21x1 oai21 OAI21x1
  xor2 XOR2x1 buf BUFx4 flop SDFHx1 tie TIELOx1
}

set masters {}
set island_width 0
foreach {function cell} $island_cells {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 920 "spare cell ${cell}_ASAP7_75t_$vt is not in the libraries"
  }
  dict set masters $function $master
  incr island_width [$master getWidth]
}

proc is_physical {master} {
  return [expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# logic cells placed by the first global placement
# This placement still leaves some cells over blocks and blockages, which are left out.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set logic {}
set logic_count 0
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic_count
  lassign [$inst getLocation] x y
  set covered 0
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend logic [list $x $y]
  }
}

# standard-cell area
set rows {}
set area_x0 1e12
set area_y0 1e12
set area_x1 -1e12
set area_y1 -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
  set area_x0 [expr {min($area_x0, [$box xMin])}]
  set area_y0 [expr {min($area_y0, [$box yMin])}]
  set area_x1 [expr {max($area_x1, [$box xMax])}]
  set area_y1 [expr {max($area_y1, [$box yMax])}]
}
set rows [lsort -integer -index 1 $rows]

# obstacles: macros with their halos, taps and other fixed cells, placement blockages
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend ::spare_obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of a row: the row less every obstacle that overlaps it.
proc free_spans {row} {
  lassign $row x0 y0 x1 y1
  set cuts {}
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set spans {}
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut0 cut1
    if {$cut0 > $start} {
      lappend spans [list $start $cut0]
    }
    set start [expr {max($start, $cut1)}]
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  return $spans
}

# The run of cells goes into the free span of the row nearest to x, on the row's sites.
# Returns the run's left edge, or nothing when no span holds it within reach.
proc fit_run {row x width reach} {
  lassign $row x0 y0 x1 y1 site_width
  set best ""
  foreach span [free_spans $row] {
    lassign $span lo hi
    set lo [expr {$x0 + (($lo - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set hi [expr {$x0 + (($hi - $x0) / $site_width) * $site_width}]
    if {$hi - $lo < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $lo), $hi - $width)}]
    set left [expr {$x0 + (($left - $x0) / $site_width) * $site_width}]
    if {$left < $lo} {
      incr left $site_width
    }
    set distance [expr {abs($left + $width / 2 - $x)}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $left $distance]
    }
  }
  return [lindex $best 0]
}

# grid
# The west strip of the top, between the core edge and the first block, holds the
# configuration and enqueue steering logic, so its grid is finer there where set.
set columns [expr {max(1, round(double($area_x1 - $area_x0) / $pitch))}]
set grid_rows [expr {max(1, round(double($area_y1 - $area_y0) / $pitch))}]
set step_x [expr {double($area_x1 - $area_x0) / $columns}]
set step_y [expr {double($area_y1 - $area_y0) / $grid_rows}]
set points {}
set west_x1 $area_x0
if {[info exists ::env(SPARE_WEST_PITCH)] && $::env(SPARE_WEST_PITCH) ne ""} {
  set west_x1 $area_x1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west_x1 [expr {min($west_x1, [[$inst getBBox] xMin])}]
    }
  }
  set west_pitch [expr {round($::env(SPARE_WEST_PITCH) * $dbu)}]
  set west_columns [expr {max(1, round(double($west_x1 - $area_x0) / $west_pitch))}]
  set west_rows [expr {max(1, round(double($area_y1 - $area_y0) / $west_pitch))}]
  set west_step_x [expr {double($west_x1 - $area_x0) / $west_columns}]
  set west_step_y [expr {double($area_y1 - $area_y0) / $west_rows}]
  for {set j 0} {$j < $west_rows} {incr j} {
    for {set i 0} {$i < $west_columns} {incr i} {
      lappend points [list [expr {$area_x0 + ($i + 0.5) * $west_step_x}] \
        [expr {$area_y0 + ($j + 0.5) * $west_step_y}] $west_step_x $west_step_y]
    }
  }
}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$area_x0 + ($i + 0.5) * $step_x}]
    if {$x >= $west_x1} {
      lappend points [list $x [expr {$area_y0 + ($j + 0.5) * $step_y}] $step_x $step_y]
    }
  }
}

# An island aims at the middle of the logic that the first placement put in its grid cell,
# which keeps it on the rows of a channel or edge band that the cell only partly covers.
# A grid cell without logic gets no island.
set kept {}
foreach point $points {
  lassign $point x y width height
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $logic {
    lassign $cell cell_x cell_y
    if {$cell_x >= $x - $width / 2 && $cell_x < $x + $width / 2
        && $cell_y >= $y - $height / 2 && $cell_y < $y + $height / 2} {
      incr count
      set sum_x [expr {$sum_x + $cell_x}]
      set sum_y [expr {$sum_y + $cell_y}]
    }
  }
  if {$count} {
    lappend kept [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $width $height]
  }
}

# islands
# Each island takes three runs of cells on the rows nearest its aim.
set run_width [expr {$island_width / 3 + 1}]
set island 0
foreach point $kept {
  lassign $point x y width height
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set reach [expr {round(max($width, $height) / 2)}]
  set name [format spare_i%03d $island]

  set runs {}
  set run {}
  set used 0
  foreach {function cell} $island_cells {
    set cell_width [[dict get $masters $function] getWidth]
    if {$used > 0 && $used + $cell_width > $run_width} {
      lappend runs [list $run $used]
      set run {}
      set used 0
    }
    lappend run $function
    incr used $cell_width
  }
  lappend runs [list $run $used]

  set candidates {}
  foreach row $rows {
    set distance [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $y)}]
    if {$distance <= $reach} {
      lappend candidates [list $distance $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  set placements {}
  foreach candidate $candidates {
    if {[llength $placements] == [llength $runs]} {
      break
    }
    set row [lindex $candidate 1]
    lassign [lindex $runs [llength $placements]] functions run_used
    set left [fit_run $row $x $run_used $reach]
    if {$left ne ""} {
      lappend placements [list $functions $left $row]
    }
  }
  if {[llength $placements] < [llength $runs]} {
    utl::warn FLW 921 "no room for a spare island near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    continue
  }

  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set created {}
  foreach placement $placements {
    lassign $placement functions left row
    set cell_x $left
    foreach function $functions {
      set master [dict get $masters $function]
      set inst [odb::dbInst_create $block $master ${name}_$function]
      $inst setOrient [lindex $row 5]
      $inst setLocation $cell_x [lindex $row 1]
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend created $function $inst
    }
    lappend ::spare_obstacles [list $left [lindex $row 1] $cell_x [lindex $row 3]]
  }

  # Every input, the flop's clock and scan pins among them, is tied low. Gates are
  # dont_touch; the flop is not, because the tree builder stops on a dont_touch flop.
  foreach {function inst} $created {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$function eq "tie"} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$function ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr island
}

global_connect

set spare_count [expr {$island * [llength $island_cells] / 2}]
puts [format "spare cells: %d islands of %d cells, %d cells, %.2f%% of the %d logic cells before repair" \
  $island [expr {[llength $island_cells] / 2}] $spare_count \
  [expr {100.0 * $spare_count / max(1, $logic_count)}] $logic_count]
