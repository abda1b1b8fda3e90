proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc snap_up {value grid {origin 0}} {
  return [expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}]
}

proc snap_down {value grid {origin 0}} {
  return [expr {$origin + (($value - $origin) / $grid) * $grid}]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc core_site {} {
  set rows [[ord::get_db_block] getRows]
  if {[llength $rows]} {
    return [[lindex $rows 0] getSite]
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 900 "site $::env(PLACE_SITE) is not in any library"
}

# A macro is placed on the site grid and with its signal pins on their layer's tracks,
# so its grid is the least common multiple of the site and each pin layer's pitch. With
# access set, the pins also sit under the tracks of the layer above, which the router
# drops its vias from. A pin off those tracks is reached by a stub that runs on into the
# macro's own obstruction.
proc macro_grid {master {access 0}} {
  set site [core_site]
  set grid_x [$site getWidth]
  set grid_y [$site getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set grid_x [lcm $grid_x [$layer getPitchX]]
        } else {
          set grid_y [lcm $grid_y [$layer getPitchY]]
        }
        set above [$layer getUpperLayer]
        if {$access && $above ne "NULL"} {
          set above [$above getUpperLayer]
        }
        if {$access && $above ne "NULL" && [$above getType] eq "ROUTING"} {
          if {[$above getDirection] eq "VERTICAL"} {
            set grid_x [lcm $grid_x [$above getPitchX]]
          } else {
            set grid_y [lcm $grid_y [$above getPitchY]]
          }
        }
      }
    }
  }
  return [list $grid_x $grid_y]
}

proc masters_of {name} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend instances $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
}

# Die, core and the partition array, all in database units. The array of four partitions is
# centred in a 3:2 core with channels of at most 12 um and bands of ten rows above and below;
# the strips take the rest of the width.
proc top_geometry {} {
  set partition [[ord::get_db] findMaster mro_part]
  if {$partition eq "NULL"} {
    utl::error FLW 901 "no abstract of mro_part is loaded"
  }
  set part_w [$partition getWidth]
  set part_h [$partition getHeight]
  lassign [macro_grid $partition] grid_x grid_y
  set row_h [[core_site] getHeight]
  set site_w [[core_site] getWidth]

  set channel_max [um 12.0]
  set step_x [snap_down [expr {$part_w + $channel_max}] $grid_x]
  set step_y [snap_down [expr {$part_h + $channel_max}] $grid_y]
  set array_w [expr {$step_x + $part_w}]
  set array_h [expr {$step_y + $part_h}]

  set core_x0 [snap_up [um 0.8] $grid_x]
  set core_y0 [snap_up [um 0.8] $row_h]
  set band [expr {10 * $row_h}]
  set core_h [expr {2 * $band + [snap_up $array_h $row_h]}]
  set die_h [expr {$core_h + 2 * $core_y0}]

  set strip [snap_down [expr {(3 * $die_h / 2 - 2 * $core_x0 - $array_w) / 2}] $grid_x]
  set core_w [snap_up [expr {2 * $strip + $array_w}] $site_w]
  set die_w [expr {$core_w + 2 * $core_x0}]

  set west [expr {$core_x0 + $strip}]
  set south [expr {$core_y0 + $band}]
  return [dict create \
    die [list 0 0 $die_w $die_h] \
    core [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]] \
    part_w $part_w part_h $part_h \
    u_part0 [list $west [expr {$south + $step_y}] R0] \
    u_part1 [list [expr {$west + $step_x}] [expr {$south + $step_y}] R0] \
    u_part2 [list $west $south MX] \
    u_part3 [list [expr {$west + $step_x}] $south MX]]
}
