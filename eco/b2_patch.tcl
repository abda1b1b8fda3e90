set platform $::env(FLOW_HOME)/platforms/asap7
set rules $platform/rcx_patterns.rules
set out $::env(B1_OUT_DIR)

# libraries by corner
define_corners slow fast
foreach library $::env(B1_LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(B1_LIBERTY_FAST) {
  read_liberty -corner fast $library
}

# routed B1 database
read_db $::env(B1_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# B1 slack at the patch's endpoints
# The parasitics are extracted from the B1 wires and read back at both corners, as the B0
# ECO reads them. Setup is reported with the functional case analysis of scan_en.
source $platform/setRC.tcl
set ::clock_tree_built 1
extract_parasitics -ext_model_file $rules
write_spef $out/b1.spef
read_sdc $::env(B1_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $out/b1.spef
}
set_case_analysis 0 [get_ports scan_en]

proc endpoint_slack {pattern} {
  set worst ""
  foreach cell [get_cells -quiet $pattern] {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$worst eq ""} {
      set worst [list $setup $hold [get_full_name $pin]]
    }
    if {$setup < [lindex $worst 0]} {
      lset worst 0 $setup
      lset worst 2 [get_full_name $pin]
    }
    lset worst 1 [expr {min([lindex $worst 1], $hold)}]
  }
  if {$worst eq ""} {
    error "no register D pin matches $pattern"
  }
  return $worst
}

set endpoints [dict create]
foreach bank {0 1 2 3} {
  set unit "g_bank\[$bank\].u_bank"
  dict set endpoints bank${bank}_queues [list $unit.init_fill* $unit.init_read_ptr* $unit.dec_fill* \
    $unit.dec_read_ptr* $unit.dec_free*]
  dict set endpoints bank${bank}_issue [list $unit.r1\[*]
}
dict set endpoints credit_return {u_credit_return.stage*}

set slack_before [open $out/slack_before.tsv w]
dict for {label pattern} $endpoints {
  lassign [endpoint_slack $pattern] setup hold pin
  puts $slack_before [format "%s\t%.1f\t%.1f\t%s" $label $setup $hold $pin]
  puts [format "B1 slack at %s: setup %.1f ps, hold %.1f ps (%s)" $label $setup $hold $pin]
}
close $slack_before
report_checks -path_delay max -corner slow -to [get_cells {g_bank[*].u_bank.init_fill* g_bank[*].u_bank.r1[*}] -fields {slew cap} -digits 1

# spares
# A spare is free while its output has no net. Functions come from the instance names,
# spare_<island>_<function> with an index behind a repeated function.
set spares {}
set functions {nand2 nor2 and2 or2 nand3 nor3 nand4 nor4 inv aoi21 oai21 xor2 buf}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[^_]+_(.+)$} [$inst getName] match function]} {
    continue
  }
  regsub {_[0-9]+$} $function {} function
  if {$function ni $functions} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set connected 1
    }
  }
  if {!$connected} {
    dict lappend spares $function $inst
  }
}
if {![dict size $spares]} {
  error "the database holds no free spare gate"
}
dict for {function list} $spares {
  puts "free spares: $function [llength $list]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# patch, as lists written from its description
set gates {}
set rewires {}
set new_nets {}
set near_of {}
set alternatives {}
set file [open $::env(B1_PATCH_LIST)]
foreach line [split [string trim [read $file]] \n] {
  switch -- [lindex $line 0] {
    gate {
      lappend gates [dict create name [lindex $line 1] function [lindex $line 2] pins [lindex $line 3]]
    }
    rewire {
      lappend rewires [dict create instance [lindex $line 1] pin [lindex $line 2] net [lindex $line 3]]
    }
    new {
      lappend new_nets [lindex $line 1]
    }
    near {
      dict set near_of [lindex $line 1] [lindex $line 2]
    }
    alternative {
      dict set alternatives [lindex $line 1] [lindex $line 2] [lindex $line 3]
    }
  }
}
close $file

foreach net $new_nets {
  if {[$block findNet $net] ne "NULL"} {
    error "new net $net is already in the database"
  }
}
foreach gate $gates {
  dict for {pin net} [dict get $gate pins] {
    if {$net ni $new_nets && [$block findNet $net] eq "NULL"} {
      error "net $net of patch gate [dict get $gate name] is neither in the database nor new"
    }
  }
}
foreach rewire $rewires {
  set inst [$block findInst [dict get $rewire instance]]
  if {$inst eq "NULL" || [$inst findITerm [dict get $rewire pin]] eq "NULL"} {
    error "rewired pin [dict get $rewire instance]/[dict get $rewire pin] is not in the database"
  }
}

# Terminals that stay on each existing net, and the existing pins that each net gains.
set moved_pins {}
foreach rewire $rewires {
  dict set moved_pins "[dict get $rewire instance]/[dict get $rewire pin]" [dict get $rewire net]
}

proc existing_points {net_name} {
  set points {}
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $::moved_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      continue
    }
    lappend points [center $inst]
  }
  return $points
}

proc gained_points {net_name} {
  set points {}
  dict for {pin net} $::moved_pins {
    if {$net eq $net_name} {
      lappend points [center [$::block findInst [lindex [split $pin /] 0]]]
    }
  }
  return $points
}

# Cost of a spare at a point: the distance to each net of the gate. An existing net is
# tapped at its nearest pin; a new net is summed over the pins that it will join.
# A gate with an island hint is drawn to the island of that cell first: the count's gates
# to the count's flops, the hold and the corrections to the issue gates whose outputs they
# correct. An input with copies is judged by the nearest pin of any copy.
set near_weight 4

proc placement_cost {gate point} {
  set cost 0
  set name [dict get $gate name]
  if {[dict exists $::near_of $name]} {
    set cost [expr {$::near_weight * [distance $point [center [$::block findInst [dict get $::near_of $name]]]]}]
  }
  dict for {pin net} [dict get $gate pins] {
    set nearest ""
    set nets [list $net]
    if {[dict exists $::alternatives $name $pin]} {
      set nets [dict get $::alternatives $name $pin]
    }
    foreach other [concat {*}[lmap copy $nets {existing_points $copy}]] {
      set length [distance $point $other]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
      }
    }
    if {$nearest ne ""} {
      incr cost $nearest
    }
    foreach other [gained_points $net] {
      incr cost [distance $point $other]
    }
    foreach other [dict get $gate peers] {
      if {[dict exists $::placed $other] && $net in [dict get $::gate_nets $other]} {
        incr cost [distance $point [center [dict get $::placed $other]]]
      }
    }
  }
  return $cost
}

set gate_nets {}
foreach gate $gates {
  dict set gate_nets [dict get $gate name] [dict values [dict get $gate pins]]
}
set indexed {}
foreach gate $gates {
  set peers {}
  foreach other $gates {
    set name [dict get $other name]
    if {$name eq [dict get $gate name]} {
      continue
    }
    foreach net [dict get $gate_nets $name] {
      if {$net in [dict get $gate_nets [dict get $gate name]]} {
        lappend peers $name
        break
      }
    }
  }
  dict set gate peers $peers
  lappend indexed $gate
}
set gates $indexed

# spare choice
# Gates are placed in two passes, the second with every other gate at its first place, so
# that gates between two patch gates settle between them.
set placed {}
foreach pass {1 2} {
  set taken {}
  foreach gate $gates {
    set name [dict get $gate name]
    set function [dict get $gate function]
    if {![dict exists $spares $function]} {
      error "no free spare of function $function for $name"
    }
    set best ""
    foreach inst [dict get $spares $function] {
      if {$inst in $taken} {
        continue
      }
      set cost [placement_cost $gate [center $inst]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst]
      }
    }
    if {$best eq ""} {
      error "every spare of function $function is taken"
    }
    dict set placed $name [lindex $best 1]
    lappend taken [lindex $best 1]
  }
}

# copies
# An input with copies takes the one with a pin nearest to its spare. A copy driven by a
# flop counts at twice its distance, because the kit's scan flops drive a long branch
# slowly and a buffered copy does not.
proc flop_driven {net_name} {
  set net [$::block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

set chosen_gates {}
foreach gate $gates {
  set name [dict get $gate name]
  if {[dict exists $alternatives $name]} {
    set point [center [dict get $placed $name]]
    dict for {pin nets} [dict get $alternatives $name] {
      set best ""
      foreach copy $nets {
        set weight [expr {[flop_driven $copy] ? 2 : 1}]
        foreach other [existing_points $copy] {
          set length [expr {$weight * [distance $point $other]}]
          if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $copy]
          }
        }
      }
      if {$best ne "" && [lindex $best 1] ne [dict get $gate pins $pin]} {
        puts "copy [lindex $best 1] for $name/$pin in place of [dict get $gate pins $pin]"
        dict set gate pins $pin [lindex $best 1]
      }
    }
  }
  lappend chosen_gates $gate
}
set gates $chosen_gates

# pin names
# The patch names inputs A, B, C, D in order. A cell with other names (A1, A2, B) takes
# them in the sorted order of its pin names.
proc cell_pin {inst pin} {
  set master [$inst getMaster]
  if {[$master findMTerm $pin] ne "NULL"} {
    return $pin
  }
  set inputs {}
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  if {$pin eq "Y"} {
    return $output
  }
  set index [lsearch {A B C D} $pin]
  if {$index < 0 || $index >= [llength $inputs]} {
    error "pin $pin does not exist on [$master getName]"
  }
  return [lindex [lsort $inputs] $index]
}

# connections, as lists of {instance pin net}
set connections {}
foreach gate $gates {
  set inst [dict get $placed [dict get $gate name]]
  dict for {pin net} [dict get $gate pins] {
    lappend connections [list [$inst getName] [cell_pin $inst $pin] $net]
  }
}
foreach rewire $rewires {
  lappend connections [list [dict get $rewire instance] [dict get $rewire pin] [dict get $rewire net]]
}

# slew budget
# A patch net longer than the hop limit is driven through a free strong buffer. A spare
# gate drives the buffer over one short hop, and an existing driver reaches it over its
# nearest pin. Length is the half perimeter of the net's pins after the patch.
set hop_limit [expr {round($::env(B1_HOP_UM) * $dbu)}]
set buffer_function buf

proc net_pins {net_name} {
  set pins {}
  set net [$::block findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::moved_pins $key]} {
        dict set pins $key [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
      }
    }
  }
  foreach connection $::connections {
    lassign $connection inst pin net
    if {$net ne $net_name} {
      continue
    }
    set iterm [[$::block findInst $inst] findITerm $pin]
    dict set pins "$inst/$pin" [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? "driver" : "load"}]
  }
  return $pins
}

proc pin_point {key} {
  return [center [$::block findInst [lindex [split $key /] 0]]]
}

proc half_perimeter {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set patch_insts [lmap inst [dict values $placed] {$inst getName}]
set patch_nets [lsort -unique [lmap connection $connections {lindex $connection 2}]]

proc net_slew {net_name} {
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

set file [open $out/b1_slew.tsv w]
foreach net_name $patch_nets {
  if {[$block findNet $net_name] ne "NULL"} {
    puts $file [format "%s\t%.1f" $net_name [net_slew $net_name]]
  }
}
close $file
# Each net's hop: the driver, or the existing pin where the new loads leave a tapped net,
# and the half perimeter of what it drives.
proc hop_of {net_name} {
  set pins [net_pins $net_name]
  set driver ""
  set loads {}
  dict for {key role} $pins {
    if {$role eq "driver"} {
      set driver $key
    } else {
      lappend loads $key
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return {}
  }
  set new_loads {}
  foreach connection $::connections {
    lassign $connection inst pin net
    if {$net eq $net_name && "$inst/$pin" ne $driver} {
      lappend new_loads "$inst/$pin"
    }
  }
  set existing [expr {[lindex [split $driver /] 0] ni $::patch_insts}]
  if {$existing} {
    # a tapped net is judged by the branch to its new loads
    set tap ""
    foreach key [dict keys $pins] {
      if {$key in $new_loads} {
        continue
      }
      set nearest [distance [pin_point $key] [pin_point [lindex $new_loads 0]]]
      if {$tap eq "" || $nearest < [lindex $tap 0]} {
        set tap [list $nearest $key]
      }
    }
    set origin [lindex $tap 1]
    set branch [list [pin_point $origin]]
    foreach key $new_loads {
      lappend branch [pin_point $key]
    }
    set length [half_perimeter $branch]
    set moved_loads $new_loads
  } else {
    set origin $driver
    set length [half_perimeter [lmap key [dict keys $pins] {pin_point $key}]]
    set moved_loads $loads
  }
  return [list $net_name $length $origin $moved_loads $driver $existing]
}

# Nets are buffered longest first, because an island holds one strong buffer.
set hops {}
foreach net_name $patch_nets {
  set hop [hop_of $net_name]
  if {$hop ne ""} {
    lappend hops $hop
  }
}
set buffers {}
set buffered_nets {}
foreach hop [lsort -integer -decreasing -index 1 $hops] {
  lassign $hop net_name length origin moved_loads driver existing
  set driver_inst [$block findInst [lindex [split $driver /] 0]]
  set driver_master [[$driver_inst getMaster] getName]
  if {$length <= $hop_limit || [string match BUFx4* $driver_master]} {
    continue
  }

  # The strong buffer must stand within one hop of the point where the net leaves its
  # driver or its old wires, which in practice is the driver's own island.
  set from [pin_point $origin]
  set to_x 0
  set to_y 0
  foreach key $moved_loads {
    lassign [pin_point $key] x y
    incr to_x $x
    incr to_y $y
  }
  set to [list [expr {$to_x / [llength $moved_loads]}] [expr {$to_y / [llength $moved_loads]}]]
  set best ""
  foreach inst [expr {[dict exists $spares $buffer_function] ? [dict get $spares $buffer_function] : {}}] {
    if {$inst in $buffers || [distance $from [center $inst]] > $hop_limit} {
      continue
    }
    set cost [expr {[distance $from [center $inst]] + [distance [center $inst] $to]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  if {$best eq ""} {
    puts [format "no free strong buffer within a hop of %s, which stays direct (%.1f um)" $net_name [expr {$length / double($dbu)}]]
    continue
  }
  set buffer [lindex $best 1]
  lappend buffers $buffer
  set buffered [expr {$existing ? "${net_name}_b2" : "${net_name}_hop"}]
  if {[$block findNet $buffered] ne "NULL"} {
    error "net $buffered is already in the database"
  }
  lappend new_nets $buffered
  set updated {}
  foreach connection $connections {
    lassign $connection inst pin net
    if {$net eq $net_name} {
      if {$existing && "$inst/$pin" in $moved_loads} {
        set connection [list $inst $pin $buffered]
      } elseif {!$existing && "$inst/$pin" eq $driver} {
        set connection [list $inst $pin $buffered]
      }
    }
    lappend updated $connection
  }
  set connections $updated
  set input [cell_pin $buffer A]
  set output [cell_pin $buffer Y]
  if {$existing} {
    lappend connections [list [$buffer getName] $input $net_name] [list [$buffer getName] $output $buffered]
  } else {
    lappend connections [list [$buffer getName] $input $buffered] [list [$buffer getName] $output $net_name]
  }
  dict set buffered_nets $buffered [list [$buffer getName] $net_name [expr {$length / double($dbu)}]]
  puts [format "strong buffer %s on %s (%.1f um)" [$buffer getName] $net_name [expr {$length / double($dbu)}]]
}

# edits
# The used spares leave their tie nets, the rewired pins leave their nets, and every pin is
# then joined to its patch net. Every net that gains or loses a pin loses its wires, to be
# routed again. The spare gates, their tie nets and the B0 registers are dont_touch, which
# bars any change of their connections, so the marks are lifted for the edits and set again.
set marked {}
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  foreach object [list [$iterm getInst] [$iterm getNet] [$block findNet $net_name]] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
}
set changed {}
foreach net_name $new_nets {
  odb::dbNet_create $block $net_name
  dict set changed $net_name new
}
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      continue
    }
    if {![dict exists $changed [$old getName]]} {
      dict set changed [$old getName] [expr {[string match spare_*_tie_lo [$old getName]] ? "tie" : "left"}]
    }
    $iterm disconnect
  }
}
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$block findNet $net_name]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $net
    if {![dict exists $changed $net_name]} {
      dict set changed $net_name tapped
    }
  }
}

# Spare inputs that the patch leaves unused stay tied, so a gate's input count must match.
foreach gate $gates {
  set inst [dict get $placed [dict get $gate name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [string match spare_*_tie_lo [[$iterm getNet] getName]]} {
      puts "warning: [$inst getName]/[[$iterm getMTerm] getName] stays tied low"
    }
  }
}

set upper_layers {M7 V7 M8 V8 M9}
set upper_wires {}
dict for {net_name kind} $changed {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $upper_layers} {
        lappend upper_wires $net_name
      }
    }
  }
  odb::dbWire_destroy $wire
}
set upper_wires [lsort -unique $upper_wires]
if {[llength $upper_wires]} {
  error "nets of the patch have wires on M7 or above, which the patch may not change: $upper_wires"
}

# repeaters
# A patch net whose slew, with its new wires estimated, is over the target gets a
# repeater for its patch loads: a free strong buffer within one hop of the point where the
# loads leave the net, or else the island's two inverters in series. The target leaves
# room for the detours of the routed wires.
set slew_target $::env(B1_SLEW_TARGET_PS)
set repeaters {}
set used [concat [dict values $placed] $buffers]

proc free_near {function point} {
  set found {}
  if {![dict exists $::spares $function]} {
    return {}
  }
  foreach inst [dict get $::spares $function] {
    set length [distance $point [center $inst]]
    if {$inst ni $::used && $length <= $::hop_limit} {
      lappend found [list $length $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc lift_mark {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::marked $object
  }
}

set over {}
dict for {net_name kind} $changed {
  if {$kind ne "tie"} {
    lappend over [list $net_name [net_slew $net_name]]
  }
}
foreach entry [lsort -real -decreasing -index 1 $over] {
  lassign $entry net_name slew
  if {$slew <= $slew_target} {
    continue
  }
  set net [$block findNet $net_name]
  set driver ""
  set moved {}
  set kept {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {$name in $patch_insts || [$iterm getInst] in $used
              || [dict exists $moved_pins "$name/[[$iterm getMTerm] getName]"]} {
      lappend moved $iterm
    } else {
      lappend kept $iterm
    }
  }
  if {$driver eq "" || ![llength $moved]} {
    continue
  }
  # The loads leave at the existing pin nearest to them, or else at the driver.
  set origins [list [center [$driver getInst]]]
  if {[[$driver getInst] getName] in $patch_insts} {
    set moved [concat $moved $kept]
  } else {
    set first [center [[lindex $moved 0] getInst]]
    set nearest [lindex $origins 0]
    foreach iterm $kept {
      if {[distance [center [$iterm getInst]] $first] < [distance $nearest $first]} {
        set nearest [center [$iterm getInst]]
      }
    }
    set origins [list $nearest {*}$origins]
  }

  set chain {}
  foreach origin $origins {
    set chain [lrange [free_near $buffer_function $origin] 0 0]
    if {[llength $chain]} {
      break
    }
    foreach inverter [free_near inv $origin] {
      regexp {^(spare_[^_]+)_} [$inverter getName] match island
      set pair {}
      foreach candidate [free_near inv $origin] {
        if {[string match ${island}_* [$candidate getName]]} {
          lappend pair $candidate
        }
      }
      if {[llength $pair] >= 2} {
        set chain [lrange $pair 0 1]
        break
      }
    }
    if {[llength $chain]} {
      break
    }
  }
  if {![llength $chain]} {
    puts [format "no free repeater within a hop of %s, slew %.1f ps" $net_name $slew]
    continue
  }

  set input $net
  set index 0
  foreach repeater $chain {
    lift_mark $repeater
    set output [odb::dbNet_create $block "${net_name}_rep$index"]
    dict set changed [$output getName] new
    [$repeater findITerm [cell_pin $repeater A]] connect $input
    [$repeater findITerm [cell_pin $repeater Y]] connect $output
    lappend used $repeater
    lappend repeaters [list [$repeater getName] $net_name]
    set input $output
    incr index
  }
  foreach iterm $moved {
    lift_mark [$iterm getInst]
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "repeater %s on %s (slew %.1f ps, %d loads moved)" [join [lmap repeater $chain {$repeater getName}] ,] \
    $net_name $slew [llength $moved]]
}

foreach object $marked {
  $object setDoNotTouch 1
}

# slew of each patch net at the slow corner, with the new wires estimated
foreach net_name [dict keys $changed] {
  puts [format "estimated slew of %s (%s): %.1f ps" $net_name [dict get $changed $net_name] [net_slew $net_name]]
}

# records for the routing and the report
set file [open $out/patch_nets.txt w]
dict for {net_name kind} $changed {
  puts $file "$net_name $kind"
}
close $file

set file [open $out/patch_gates.tsv w]
foreach gate $gates {
  set inst [dict get $placed [dict get $gate name]]
  lassign [$inst getLocation] x y
  puts $file [join [list [dict get $gate name] [dict get $gate function] [$inst getName] \
    [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]] \t]
}
foreach buffer $buffers {
  lassign [$buffer getLocation] x y
  set net_name ""
  dict for {buffered entry} $buffered_nets {
    if {[lindex $entry 0] eq [$buffer getName]} {
      set net_name [lindex $entry 1]
    }
  }
  puts $file [join [list "buffer:$net_name" $buffer_function [$buffer getName] [[$buffer getMaster] getName] \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]] \t]
}
foreach repeater $repeaters {
  lassign $repeater name net_name
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  regexp {^spare_[^_]+_([a-z0-9]+)} $name match function
  puts $file [join [list "repeater:$net_name" $function $name [[$inst getMaster] getName] \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]] \t]
}
close $file

puts "patch: [llength $gates] gates, [llength $buffers] strong buffers, [llength $repeaters] repeater cells, [dict size $changed] nets to route"

write_db $out/patched.odb
write_def $out/patched.def
