# interface pins
# Every pin is on the south edge, which faces the channel. From west to east: the
# order-queue write, reset and scan entry, the clock at the middle of the edge, the
# completion lanes, then the release and error outputs with the scan exits.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat qw_valid [bus_bits qw_port 3] [bus_bits qw_slot 7] [bus_bits qw_data 64] \
  rst_n scan_en [bus_bits scan_in 4]]

set east_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend east_pins "pc_valid\[$lane\]"
  for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
    lappend east_pins "pc_data\[$bit\]"
  }
}
set east_pins [concat $east_pins pr_credit pr_valid [bus_bits pr_data 70] [bus_bits ps_error 4] \
  [bus_bits scan_out 4]]

# pins every seven M5 tracks
set block [ord::get_db_block]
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
