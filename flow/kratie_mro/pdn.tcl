source [file join [file dirname [info script]] geometry.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 over the partitions
# The abstract leaves its reserved M6 bands open for the top's east-west buses, so the
# core grid would lay M6 straps into them. A blockage over each partition keeps the straps
# out while the grid is built, and pdn_done.tcl removes it again.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [masters_of mro_part] {
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# core grid
# M5 and M6 straps feed the rails in the strips, the bands and the horizontal channel.
# The M7 straps and the M8 and M9 mesh run over the whole die and carry the partitions'
# supply.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 pairs stand 2.7 um either side of the horizontal channel's middle. A pair at the
# partitions' pin edge brings its M5 straps down to within end-of-line spacing of the pin
# wires there.
set core [[ord::get_db_block] getCoreArea]
set edges {}
foreach inst [masters_of mro_part] {
  lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set edges [lsort -unique -integer $edges]
set channel_middle [expr {([lindex $edges 1] + [lindex $edges 2]) / 2.0 / [ord::microns_to_dbu 1.0]}]
set core_south [expr {[$core yMin] / double([ord::microns_to_dbu 1.0])}]
set m6_offset [expr {fmod($channel_middle - 2.7 - (0.288 + 0.096) / 2 - $core_south + 100 * 5.4, 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset

# M7 pairs
# A partition's supply pins are its M6 straps, 0.288 um wide and as long as the partition,
# and the drop analysis draws its current from the middle of each. So every pitch holds a
# VDD and VSS pair that straddles a line, and the lines run through the middle column of
# each partition, twelve pitches apart.
set columns {}
foreach inst [masters_of mro_part] {
  lappend columns [[$inst getBBox] xCenter]
}
set columns [lsort -unique -integer $columns]
set m7_pitch [expr {([lindex $columns 1] - [lindex $columns 0]) / 12.0 / [ord::microns_to_dbu 1.0]}]
set m7_width 0.544
set m7_spacing 0.256
set m7_line [expr {([lindex $columns 0] - [$core xMin]) / double([ord::microns_to_dbu 1.0])}]
set m7_offset [expr {fmod($m7_line - ($m7_spacing + $m7_width) / 2, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8 and M9 mesh
# These layers carry only supply, so the 1.6 um straps stand close to the 1.0 um spacing
# that wide metal needs, and every bump pad spans three straps of its rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Default via arrays between wide straps break the cut spacing rules from V6 up, so the
# M6 to M7 and M8 to M9 arrays are given their cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, from M7 onto their M6 supply pins
set partition_names [lmap inst [masters_of mro_part] {$inst getName}]
define_pdn_grid -macro -name partition -instances $partition_names -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# reference-count memories, from M5 onto their M4 straps
# Each draws 4 mW through its M4 straps, which one core M5 strap of 0.12 um over the
# macro took to M6 with 1.6% of drop. The macro grid lays three M5 pairs of its own, as
# in the partition, 1.3 um clear of both edges.
set memory_names [lmap inst [masters_of fakeregfile_128x64] {$inst getName}]
define_pdn_grid -macro -name memory -instances $memory_names -voltage_domains CORE -halo {2.16 1.08 2.16 1.08}
add_pdn_stripe -grid memory -layer M5 -width 0.312 -spacing 0.408 -pitch 2.16 -offset 1.5 \
  -number_of_straps 3
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
