# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M1 and M2 rails follow the rows, M5 straps run north to south, and M6 straps east to
# west carry the partition's supply pins for the top's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# m6 straps between the bands
# Two VDD and VSS pairs in every gap between the M6 bands, a quarter of the gap to either
# side of its middle. The bands are read back from the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set bands [[odb::dbStringProperty_find $block m6_bands] getValue]
lassign $bands - first_low first_high - second_low
set band_pitch [expr {$second_low - $first_low}]
set gap_middle [expr {($first_high + $second_low) / 2.0}]
set gap_quarter [expr {($second_low - $first_high) / 4.0}]
set pair_width [expr {2 * 0.288 + 0.096}]
foreach shift [list -$gap_quarter $gap_quarter] {
  set offset [expr {fmod($gap_middle + $shift - $pair_width / 2.0 - $core_south + 10 * $band_pitch, $band_pitch)}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Their VDD and VSS straps run east to west on M4 across the whole macro, 0.096 um wide.
# Each macro draws 4 mW, which the core grid's two M5 straps over it could not carry to
# M6 within the partition's share of the drop, so the macro grid lays three M5 pairs of its
# own, each strap with a via onto every M4 strap and onto the M6 straps above. The pairs
# keep 1.3 um from both edges, clear of the signal pins on the edge that faces the logic.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.408 -pitch 2.16 -offset 1.5 \
  -number_of_straps 3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
