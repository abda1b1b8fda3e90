# hand-off views read back as chip integration reads them
# One session of the timer for one mode and corner: netlists and Liberty, parasitics for
# the level and for each instance of a block, then the hand-off constraints. The report
# lists the unannotated drivers, every warning that the constraints raised, and the worst
# setup and hold slack at each port.
set report [open $::env(HANDOFF_REPORT).new w]
puts $report "design $::env(HANDOFF_TOP)"

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)

# parasitics
# Pairs of a block's name and its file are read once for each instance of the block.
set parasitics [expr {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""}]
if {$parasitics} {
  read_spef $::env(HANDOFF_SPEF)
}
if {[info exists ::env(HANDOFF_BLOCK_SPEF)]} {
  foreach {block spef} $::env(HANDOFF_BLOCK_SPEF) {
    foreach instance [get_cells -filter "ref_name == $block"] {
      read_spef -path [get_full_name $instance] $spef
    }
  }
}

# Tie cells drive constants and an unloaded output drives nothing, so neither needs parasitics.
if {$parasitics} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated unread
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set unannotated 0
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set port [get_ports -quiet $name]
        set loaded [expr {$port ne ""}]
      } else {
        set net [get_nets -quiet -of_objects $pin]
        set loaded [expr {$net ni {"" NULL} && ([llength [get_pins -of_objects $net]] > 1
          || [llength [get_ports -quiet -of_objects $net]] > 0)}]
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set loaded 0
        }
      }
      if {$loaded} {
        incr unannotated
        puts $report "unannotated_driver $name"
      }
    }
  }
  puts $report "unannotated $unannotated"
}

# constraints
# A harness around a level's timing view has its own top, which the level's current_design
# would not name.
set sdc $::env(HANDOFF_SDC)
if {[info exists ::env(HANDOFF_HARNESS)]} {
  set source [open $sdc]
  set text [regsub -all -line {^current_design .*$} [read $source] ""]
  close $source
  set sdc $::env(HANDOFF_REPORT).sdc
  set copy [open $sdc w]
  puts $copy $text
  close $copy
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} problem]
set messages [sta::redirect_string_end]
if {$failed} {
  error $problem
}
set warnings 0
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    incr warnings
    puts $report "sdc_warning [string map {"\n" " "} $line]"
  }
}
puts $report "sdc_warnings $warnings"

# ports
# Clock sources, ports held by case analysis and inputs that drive nothing (an unread pin
# such as the partition's qw_slot[6]) carry no data. Every other port is listed
# with its worst setup and hold slack, where INF marks a port that no check reaches, and
# with the kind of its constraint: a budget from an input or output delay, or a bound from
# a path exception alone.
set delayed {}
set source [open $sdc]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_(input|output)_delay } $line]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      dict set delayed $name 1
    }
  }
}
close $source
proc slack_text {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) >= 1e29} {
    return INF
  }
  return [format %.3f $slack]
}
# An input drives nothing when each end of its fanout is a cell output that no pin loads,
# such as a port buffer left on an unread pin.
proc reaches_endpoint {port} {
  foreach end [get_fanout -from $port -flat -endpoints_only] {
    if {[get_ports -quiet [get_full_name $end]] ne "" || [get_property $end direction] ne "output"} {
      return 1
    }
  }
  return 0
}

foreach port [get_ports *] {
  set pin [sta::get_port_pin_error port $port]
  set name [get_full_name $port]
  if {[sta::is_clock_src $pin]} {
    puts $report "clock $name"
  } elseif {[sta::pin_sim_logic_value $pin] ne "X"} {
    puts $report "constant $name [sta::pin_sim_logic_value $pin]"
  } elseif {[get_property $port direction] eq "input" && ![reaches_endpoint $port]} {
    puts $report "unloaded $name"
  } else {
    set kind [expr {[dict exists $delayed $name] ? "budget" : "bound"}]
    puts $report "port $name [get_property $port direction] [slack_text $port max] [slack_text $port min] $kind"
  }
}
puts $report "end"
close $report
file rename -force $::env(HANDOFF_REPORT).new $::env(HANDOFF_REPORT)
