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
# Each rail gets a bump every eight M9 strap pitches in both directions, and the VSS array
# stands four and a half pitches east and half a bump pitch south of the VDD array, so every
# bump is centred on a strap of its own rail. A bump's pins cover the straps of its rail
# under the 16 um pad, three of them, for the pad's length, and the bump rows keep the pad
# 8 um inside the die.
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
set strap_pitch [expr {[lindex $vdd_straps 1 0] - [lindex $vdd_straps 0 0]}]
set bump_pitch [expr {8 * $strap_pitch}]

set low_y [expr {[$die yMin] + $margin + $pad / 2}]
set high_y [expr {[$die yMax] - $margin - $pad / 2}]
set vdd_first_y [expr {$low_y + $bump_pitch / 2}]
set vss_first_y $low_y

# the first strap centre of a rail at or east of x
proc first_strap {straps x} {
  foreach strap $straps {
    lassign $strap x0 x1
    if {($x0 + $x1) / 2 >= $x} {
      return [expr {($x0 + $x1) / 2}]
    }
  }
  utl::error FLW 930 "no M9 strap east of [ord::dbu_to_microns $x] um"
}
set vdd_first_x [first_strap $vdd_straps [expr {[$die xMin] + $margin + $pad / 2}]]
set vss_first_x [first_strap $vss_straps [expr {$vdd_first_x + 9 * $strap_pitch / 2}]]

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
  for {set x $first_x} {$x + $pad / 2 <= [$die xMax] - $margin} {set x [expr {$x + $bump_pitch}]} {
    set covered {}
    foreach strap $straps {
      lassign $strap x0 x1
      if {$x0 >= $x - $pad / 2 && $x1 <= $x + $pad / 2} {
        lappend covered $strap
      }
    }
    if {[llength $covered] != 3} {
      utl::error FLW 931 "bump at x [ord::dbu_to_microns $x] on $net_name covers [llength $covered] straps"
    }
    for {set y $first_y} {$y <= $high_y} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $covered {
        lassign $strap x0 x1
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 $x0 [expr {$y - $pad / 2}] $x1 [expr {$y + $pad / 2}]
        $pin setPlacementStatus FIRM
      }
      incr count
    }
  }
  puts "bump pins: $count bumps on $net_name"
}
