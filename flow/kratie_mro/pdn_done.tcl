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

# bump pins
# Each rail gets a bump every four M9 strap pitches in both directions, and the VSS array
# stands two and a half pitches east and half a pitch south of the VDD array, so every bump
# lands on a strap of its own rail. A pin covers its strap for the length of the 16 um pad;
# the bump rows keep that length 8 um inside the die.
proc m9_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -unique -integer -index 0 $straps]
}

set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
set pad [um 16.0]
set margin [um 8.0]
set vdd_straps [m9_straps [$block findNet VDD]]
set vss_straps [m9_straps [$block findNet VSS]]
lassign [lindex $vdd_straps 0] first_x0 first_x1
set strap_pitch [expr {[lindex $vdd_straps 1 0] - $first_x0}]
set bump_pitch [expr {4 * $strap_pitch}]

set low_y [expr {[$die yMin] + $margin + $pad / 2}]
set high_y [expr {[$die yMax] - $margin - $pad / 2}]
set vdd_first_y [expr {$low_y + $bump_pitch / 2}]
set vss_first_y $low_y
set vdd_first_x [expr {($first_x0 + $first_x1) / 2 + $strap_pitch}]
set vss_first_x [expr {$vdd_first_x + 5 * $strap_pitch / 2}]

foreach {net_name straps first_x first_y} [list VDD $vdd_straps $vdd_first_x $vdd_first_y \
    VSS $vss_straps $vss_first_x $vss_first_y] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach strap $straps {
    lassign $strap x0 x1
    set x [expr {($x0 + $x1) / 2}]
    if {abs($x - $first_x) % $bump_pitch > [um 0.1] && $bump_pitch - abs($x - $first_x) % $bump_pitch > [um 0.1]} {
      continue
    }
    if {$x < $first_x || $x1 > [$die xMax] - $margin} {
      continue
    }
    for {set y $first_y} {$y <= $high_y} {set y [expr {$y + $bump_pitch}]} {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $x0 [expr {$y - $pad / 2}] $x1 [expr {$y + $pad / 2}]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  puts "bump pins: $count on $net_name"
}
