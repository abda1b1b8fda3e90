# first placement
# The pins are fixed by the floorplan, so the flow skips its placement without pins.
# The chains are ordered by where this placement puts the flops, and the full global
# placement that follows sees the stitched chains.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# A register whose data comes, through a few gates, from a register of the other clock is
# the first stage of a synchronizer (or a FIFO word read behind one).
proc first_stage {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[is_register $source]} {
        if {[dict get $::flop_domain [$source getName]] ne $domain} {
          return 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Order flops in columns of about 6 um, up and down in turn, with an even number of
# columns so that the chain starts and ends near the south edge.
proc serpentine {flops} {
  set column_width 6.0
  set flops [lsort -real -index 1 $flops]
  set west [lindex $flops 0 1]
  set east [lindex $flops end 1]
  set columns [expr {max(2, 2 * round(($east - $west) / (2 * $column_width)))}]
  set width [expr {($east - $west) / $columns + 1e-6}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $flops {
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
  return $order
}

# registers by clock
set ::flop_domain {}
set flops(clk_core) {}
set flops(clk_bm) {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  dict set ::flop_domain [$inst getName] $domain
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![info exists flops($domain)]} {
    utl::error FLW 911 "[$inst getName] is clocked from '$domain'"
  }
  set box [$inst getBBox]
  lappend flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# chains 16 to 19 take the clk_core flops in four strips from west to east, chain 20 the
# clk_bm flops
set core_flops [lsort -real -index 1 $flops(clk_core)]
set core_count [llength $core_flops]
set chains {}
for {set part 0} {$part < 4} {incr part} {
  set first [expr {$part * $core_count / 4}]
  set last [expr {($part + 1) * $core_count / 4 - 1}]
  lappend chains [expr {16 + $part}] clk_core [lrange $core_flops $first $last]
}
lappend chains 20 clk_bm $flops(clk_bm)

foreach {chain domain members} $chains {
  set order [serpentine $members]

  # The last flop drives scan_out. A synchronizer's first stage there would let its
  # unsettled output reach a port, so the nearest other flop takes the last place.
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && [first_stage [lindex $order $end 0] $domain]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 912 "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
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
  puts "scan chain $chain ($domain): [llength $order] flops, ends on [[lindex $order end 0] getName]"
}

# spare cells
# They come after the chains, so that no spare flop is stitched.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
