# interface pins
# Every pin is on the south edge, which faces the channel. From west to east: the
# order-queue write, reset and scan entry, the clock at the middle of the edge, the
# completion lanes, then the release and error outputs with the scan exits. Bus widths
# are read from the netlist's ports.
set block [ord::get_db_block]

proc bus_bits {block name} {
  set bits {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat qw_valid [bus_bits $block qw_port] [bus_bits $block qw_slot] [bus_bits $block qw_data] \
  rst_n scan_en [bus_bits $block scan_in]]

set completion_bits [bus_bits $block pc_data]
set lanes [llength [bus_bits $block pc_valid]]
set lane_width [expr {[llength $completion_bits] / $lanes}]
set east_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend east_pins "pc_valid\[$lane\]"
  lappend east_pins {*}[lrange $completion_bits [expr {$lane * $lane_width}] [expr {($lane + 1) * $lane_width - 1}]]
}
set east_pins [concat $east_pins pr_credit pr_valid [bus_bits $block pr_data] [bus_bits $block ps_error] \
  [bus_bits $block scan_out]]

# pins every seven M5 tracks
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pitch 0.336
set pin_size {0.024 0.5}

place_pin -pin_name clk_core -layer M5 -location [list $middle 0] -pin_size $pin_size -force_to_die_boundary

set x [expr {$middle - $pitch * [llength $west_pins]}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

set x [expr {$middle + $pitch}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
