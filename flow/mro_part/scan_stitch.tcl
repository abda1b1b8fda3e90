# first placement
# The pins are fixed by the floorplan, so the flow skips its placement without pins.
# The chains are ordered by where this placement puts the flops, and the full global
# placement that follows sees the stitched chains.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# scan chains
# Four chains of equal length, one for each vertical strip of the core, from west to east.
# Inside a strip the chain runs up and down columns of about 6 um in turn, with an even
# number of columns so that it starts and ends near the scan pins on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set column_width 6.0

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]

proc net_of {iterm block} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set west [lindex $strip 0 1]
  set east [lindex $strip end 1]
  set columns [expr {max(2, 2 * round(($east - $west) / (2 * $column_width)))}]
  set width [expr {($east - $west) / $columns + 1e-6}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $strip {
      if {min($columns - 1, int(([lindex $flop 1] - $west) / $width)) == $column} {
        lappend members $flop
      }
    }
    set members [lsort -real -index 2 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    set order [concat $order $members]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] $block]
  }

  # the RTL ties scan_out low: the port leaves its tie cell for the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  $port connect $previous
  puts "scan chain $chain: [llength $order] flops in $columns columns"
}

# spare cells
# They come after the chains, so that no spare flop is stitched.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
