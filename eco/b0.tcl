set platform $::env(FLOW_HOME)/platforms/asap7
set rules $platform/rcx_patterns.rules

# libraries by corner
define_corners slow fast
foreach library $::env(ECO_LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_LIBERTY_FAST) {
  read_liberty -corner fast $library
}

# routed A0 database
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)

# parasitics
# The timer reads the extracted wires back as SPEF at both corners, since the kit has one
# set of extraction rules.
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT_DIR)/extracted.spef
  }
}

proc annotate {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(ECO_OUT_DIR)/extracted.spef
  read_extracted
}

# scan_en is held by case analysis in each mode, under which the timer sees no slew on its
# tree, while sign-off reads it. The repairs run with the port free and a false path from
# it instead, which also brings the scan inputs' hold of the shift mode into the repair.
# Setup and hold are reported with the case analysis of the functional mode.
proc timing_summary {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup_slow [worst_slack -max -corner slow]
  set setup_fast [worst_slack -max -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  unset_case_analysis [get_ports scan_en]
  set slews [sta::max_slew_violation_count]
  set summary [format "%s: setup wns %.1f ps (slow), %.1f ps (fast); hold wns %.1f ps (slow), %.1f ps (fast); max transition violations %d" \
    $label $setup_slow $setup_fast $hold_slow $hold_fast $slews]
  puts $summary
  return $summary
}

# The A0 wires are read again after the SDC, because the port budgets refer to the mean
# clock arrival and a later set_load is timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
annotate
read_sdc $::env(ECO_SDC)
read_extracted
set_false_path -from [get_ports scan_en]
set timing_before [timing_summary A0]
report_check_types -max_slew -violators

# start state
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y"
  }
  return [lsort $pins]
}

# Routes, and routes again the nets of any fault that the route leaves, with every signal
# net whose wires come within 1 um of it. Wires into the register file pins on M4 can end
# in spacing faults there, which the router keeps while the wires around them stand.
proc route_clean {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach attempt {1 2 3 4} {
    set report $::env(ECO_OUT_DIR)/route_drc_${label}_$attempt.rpt
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $report
    set file [open $report]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]]
    close $file
    puts "$label route $attempt: [expr {[llength $boxes] / 5}] faults"
    if {![llength $boxes]} {
      return
    }
    set faulty 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || $wire eq "NULL"} {
        continue
      }
      set box [$wire getBBox]
      foreach {match x0 y0 x1 y1} $boxes {
        if {[$box xMin] <= ($x1 + 1) * $dbu && [$box xMax] >= ($x0 - 1) * $dbu
            && [$box yMin] <= ($y1 + 1) * $dbu && [$box yMax] >= ($y0 - 1) * $dbu} {
          odb::dbWire_destroy $wire
          incr faulty
          break
        }
      }
    }
    puts "$label route $attempt: $faulty nets routed again"
  }
  error "routing faults left after four routes, see $report"
}

set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_signature $net]
  }
}

# frozen cells and nets
# The clock nets, every cell that drives one (tree buffers, clock gates and the register
# file clock buffers), every register and the macros are marked dont_touch as well as
# locked, because the repair on routed wires may otherwise rebalance the tree.
set frozen_nets 0
set frozen_cells 0

# The A0 flow marks the scan_en tree dont_touch to keep its repairs off it. The ECO must
# buffer that tree for the tighter limit, so the marks of A0 are cleared first.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# spare cells
# The spare gates and their tie nets take their marks back, so that no repair uses,
# resizes or removes them. The spare flops are held with the other registers below.
set spare_cells 0
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_cells
  }
}
puts "spare gates kept: $spare_cells"

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr frozen_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr frozen_cells
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match "*DFF*" $name] || [string match "SDF*" $name]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr frozen_cells
    }
  }
}
puts "frozen: $frozen_nets clock nets, $frozen_cells cells"

# locked cells
# Fill is taken out first, because remove_fillers leaves locked cells in place. Every start
# cell is then locked, so the repairs add buffers and neither resize nor move a cell of A0.
# Buffering alone met the stepping's limits on both levels.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair
global_route -start_incremental

# Slew is repaired 12 ps under the 80 ps limit, because the new wires are estimated until
# they are routed.
set slew_margin 15
set cap_margin 5
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Hold is aimed 5 ps past the 10 ps uncertainty at both corners, for the detours of the
# new nets. The buffer cap keeps the change count well within the 3% of the stepping.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1

# last hold misses
# A few ends can stay under the margin after the repair (RSZ-0064). Each gets a delay
# cell in front of its pin where its setup slack can pay for one.
set hold_cell HB1xp67_ASAP7_75t_R
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin slack_max] < 60} {
    puts "hold miss left at [get_full_name $pin]: setup slack [get_property $pin slack_max] ps"
    continue
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold_eco_$count -net_name hold_eco_net_$count
  incr count
}
puts "delay cells at remaining hold misses: $count"

# port buffers
# Every port must meet a buffer before any logic. An input that reaches logic directly gets
# one, as the flow gives the other ports. A buffer is known by its Liberty function, because
# the repairs of A0 made some input buffers delay cells (HB1xp67), and a second buffer in
# front of one costs that port's paths about 29 ps of setup.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_bm scan_en}} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set logic 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] is_buffer]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    puts "port buffer at $name"
    incr port_buffers
  }
}

# legalize new cells
detailed_placement -max_displacement {10 5}

# route the changed nets
# A net keeps its wires only if its pins, and their cells' sizes and places, are as in A0.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental
route_clean routed
annotate
timing_summary routed

# repair on routed wires
# Wires that go round the register files are longer than any estimate. The router's own
# repair, named by the make include of the tools, mends what they break and routes again.
if {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR) ne ""} {
  source $::env(ECO_ROUTED_REPAIR)
  annotate
}

# routing check
route_clean final

foreach {name state} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $state 3]
  }
}

# changes against A0
set added 0
set resized 0
set removed 0
set worst_move 0.0
set worst_cell ""
set start_cells 0
foreach {name state} $start {
  lassign $state master x y
  if {[string match "TAPCELL*" $master] || [[[ord::get_db] findMaster $master] isBlock]} {
    continue
  }
  incr start_cells
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  set move [expr {max(abs($new_x - $x), abs($new_y - $y)) / double($dbu)}]
  if {$move > $worst_move} {
    set worst_move $move
    set worst_cell $name
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
set change_pct [expr {100.0 * ($added + $resized) / $start_cells}]
set counts [format "cells: %d added, %d resized, %d removed of %d (%.2f%%); largest move of a start cell %.3f um (%s)" \
  $added $resized $removed $start_cells $change_pct $worst_move $worst_cell]
puts $counts
if {$worst_move > 2.0} {
  error "a start cell moved $worst_move um, over the 2 um of the stepping"
}

# fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

set timing_after [timing_summary B0]
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]

# B0 database
write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
write_sdc $::env(ECO_OUT_DIR)/6_1_fill.sdc

set report [open $::env(ECO_OUT_DIR)/eco.txt w]
puts $report $timing_before
puts $report $timing_after
puts $report $counts
puts $report "nets routed again: $rerouted"
close $report
