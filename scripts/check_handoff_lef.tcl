# the level's abstract as the chip's floorplan takes it
# The router reads the kit's LEF and the abstract, links a harness that holds one instance
# of the level with a port for each of the level's ports, and places it in a die of its
# own. Every port must meet a pin with shapes, every pin must be a port or a supply, and
# the block must carry both supplies.
set report [open $::env(HANDOFF_REPORT).new w]
set failures 0
proc fail {text} {
  puts $::report "FAIL  $text"
  incr ::failures
}

foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
read_lef $::env(HANDOFF_BLOCK_LEF)
read_verilog $::env(HANDOFF_HARNESS)
link_design harness

set block [ord::get_db_block]
set instance [$block findInst u_block]
set master [$instance getMaster]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts $report [format "INFO  macro %s, class %s, %.3f x %.3f um" [$master getName] [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} {
  fail "[$master getName] is of class [$master getType], not BLOCK"
}
if {[info exists ::env(HANDOFF_SIZE)]} {
  lassign $::env(HANDOFF_SIZE) expected_width expected_height
  if {abs($width - $expected_width) > 0.001 || abs($height - $expected_height) > 0.001} {
    fail "the abstract is $width x $height um, the layout $expected_width x $expected_height um"
  }
}

# pins against the netlist's ports
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
set supplies {}
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    fail "pin $name has no shapes"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict lappend supplies [$mterm getSigType] $name
  } elseif {![dict exists $ports $name]} {
    fail "pin $name is no port of the netlist"
  } else {
    incr signals
  }
}
foreach name [dict keys $ports] {
  set iterm [$instance findITerm $name]
  if {$iterm eq "NULL"} {
    fail "port $name has no pin in the abstract"
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fail "the abstract has no $type pin"
  } else {
    puts $report "INFO  $type pins: [dict get $supplies $type]"
  }
}
puts $report "INFO  $signals signal pins for [dict size $ports] ports"

# placement in a die with a 10 um margin
set margin 10
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site $::env(HANDOFF_SITE)
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
set placed [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
puts $report "INFO  placed at $placed"
if {abs([$box dx] - [$master getWidth]) > 0 || abs([$box dy] - [$master getHeight]) > 0} {
  fail "the placed instance spans $placed"
}

if {$failures} {
  puts $report "handoff lef $::env(HANDOFF_CONFIG): FAIL"
} else {
  puts $report "handoff lef $::env(HANDOFF_CONFIG): PASS"
}
close $report
file rename -force $::env(HANDOFF_REPORT).new $::env(HANDOFF_REPORT)
exit [expr {$failures > 0}]
