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

set logic_count 0
foreach inst [$block getInsts] {
  if {![is_physical [$inst getMaster]] && ![string match spare_* [$inst getName]]} {
    incr logic_count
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

# The run of cells goes into the free span of the row nearest to x, on the row's sites and
# inside the window from low to high. Returns the run's left edge, or nothing when no span
# holds it.
proc fit_run {row x width low high} {
  lassign $row x0 y0 x1 y1 site_width
  set best ""
  foreach span [free_spans $row] {
    lassign $span lo hi
    set lo [expr {max($lo, $low)}]
    set hi [expr {min($hi, $high)}]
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
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $left $distance]
    }
  }
  return [lindex $best 0]
}

# grid
# Each grid cell that holds free rows gets one island, on the rows nearest its middle. Cells
# over a block or blockage thus put their island on the channel or edge band beside it.
# The west strip of the top, between the core edge and the first block, holds the
# configuration and enqueue steering logic, so its grid is finer where set.
proc grid_cells {x0 y0 x1 y1 pitch} {
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  set cells {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend cells [list [expr {$x0 + $i * ($x1 - $x0) / $columns}] [expr {$y0 + $j * ($y1 - $y0) / $rows}] \
        [expr {$x0 + ($i + 1) * ($x1 - $x0) / $columns}] [expr {$y0 + ($j + 1) * ($y1 - $y0) / $rows}]]
    }
  }
  return $cells
}

set west_x1 $area_x0
if {[info exists ::env(SPARE_WEST_PITCH)] && $::env(SPARE_WEST_PITCH) ne ""} {
  set west_x1 $area_x1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west_x1 [expr {min($west_x1, [[$inst getBBox] xMin])}]
    }
  }
}
set cells [grid_cells $west_x1 $area_y0 $area_x1 $area_y1 $pitch]
if {$west_x1 > $area_x0} {
  set west_pitch [expr {round($::env(SPARE_WEST_PITCH) * $dbu)}]
  set cells [concat [grid_cells $area_x0 $area_y0 $west_x1 $area_y1 $west_pitch] $cells]
}

# islands
# Each island takes three runs of cells on the rows nearest the middle of its grid cell.
set run_width [expr {$island_width / 3 + 1}]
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

set island 0
set empty 0
foreach grid_cell $cells {
  lassign $grid_cell cell_x0 cell_y0 cell_x1 cell_y1
  set x [expr {($cell_x0 + $cell_x1) / 2}]
  set y [expr {($cell_y0 + $cell_y1) / 2}]
  set name [format spare_i%03d $island]

  set candidates {}
  foreach row $rows {
    if {[lindex $row 1] >= $cell_y0 && [lindex $row 3] <= $cell_y1} {
      lappend candidates [list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $y)}] $row]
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
    set left [fit_run $row $x $run_used $cell_x0 $cell_x1]
    if {$left ne ""} {
      lappend placements [list $functions $left $row]
    }
  }
  if {[llength $placements] < [llength $runs]} {
    incr empty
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
puts [format "spare cells: %d islands of %d cells (%d grid cells without room), %d cells, %.2f%% of the %d logic cells before repair" \
  $island [expr {[llength $island_cells] / 2}] $empty $spare_count \
  [expr {100.0 * $spare_count / max(1, $logic_count)}] $logic_count]
