# hand-off constraints of one mode and corner
# The project's constraints count each port budget from the clock arrival at one register
# of the level, which the sign-off command's at_mean_arrival picks as the one nearest the
# mean. This session reads them as sign-off does, writes them out, and turns every
# reference pin into its arrival at this corner: the late one on -max delays and the early
# one on -min, as the timer takes it. The file then needs neither the sign-off command's
# procedures nor the layout's clock tree.
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_PROJECT_SDC)
set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written

set source [open $written]
set lines [split [read $source] "\n"]
close $source
file delete $written

# arrivals of the reference pins
set arrivals {}
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]
      && ![dict exists $arrivals $name]} {
    set pin [get_pins $name]
    dict set arrivals $name clock $clock
    dict set arrivals $name max [get_property $pin arrival_max_rise]
    dict set arrivals $name min [get_property $pin arrival_min_rise]
  }
}

# clock gates held open
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, and
# would leave the registers behind every gate untimed in shift. Where case analysis on a
# port reaches a gate through buffers and inverters, the value is held on the port's other
# loads instead. The gates are open for the whole shift either way.
proc held_loads {net value} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [expr {[get_property $master is_inverter] ? 1 - $value : $value}]
      lappend loads {*}[held_loads [get_nets -of_objects $output] $next]
    } else {
      set gate 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      lappend loads [list [get_full_name $pin] $value $gate]
    }
  }
  return $loads
}

set case_pattern {^set_case_analysis (0|1) \[get_ports \{([^\}]+)\}\]$}
set held {}
foreach line $lines {
  if {[regexp $case_pattern $line -> value name]} {
    set open_gates 0
    set others {}
    foreach load [held_loads [get_nets $name] $value] {
      lassign $load pin level gate
      if {!$gate} {
        lappend others [list $pin $level]
      } elseif {$level == 1} {
        incr open_gates
      }
    }
    if {$open_gates} {
      dict set held $name $others
      dict set held_gates $name $open_gates
    }
  }
}

set sdc [open $::env(HANDOFF_SDC).new w]
puts $sdc "# $::env(HANDOFF_TOP), mode $::env(HANDOFF_MODE), corner $::env(HANDOFF_CORNER)"
puts $sdc "# Port delays include the clock arrival at the register that the budgets count from:"
dict for {name times} $arrivals {
  puts $sdc [format "#   %s at %s: %.3f ps late, %.3f ps early" [dict get $times clock] $name \
    [dict get $times max] [dict get $times min]]
}
dict for {name loads} $held {
  puts $sdc "# $name is held on its [llength $loads] loads other than the test enables of [dict get $held_gates $name] clock gates,"
  puts $sdc "# through which the timer passes no rising edge while they are held at 1."
}
puts $sdc "set_units -time ps -capacitance fF"
set pattern {^(set_(input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
foreach line $lines {
  if {[regexp $pattern $line -> command direction delay words side more name ports]} {
    set arrival [dict get $arrivals $name $side]
    if {$direction eq "input"} {
      set delay [expr {$delay + $arrival}]
    } else {
      set delay [expr {$delay - $arrival}]
    }
    set line [format "%s %.4f %s -%s %s%s" $command $delay $words $side $more $ports]
  } elseif {[string match "*-reference_pin*" $line]} {
    error "unread reference pin: $line"
  } elseif {[regexp $case_pattern $line -> value name] && [dict exists $held $name]} {
    foreach target {0 1} {
      set pins {}
      foreach load [dict get $held $name] {
        if {[lindex $load 1] == $target} {
          lappend pins [lindex $load 0]
        }
      }
      if {[llength $pins]} {
        puts $sdc "set_case_analysis $target \[list \\"
        foreach pin $pins {
          puts $sdc "    \[get_pins {$pin}\] \\"
        }
        puts $sdc "\]"
      }
    }
    continue
  }
  puts $sdc $line
}
close $sdc
file rename -force $::env(HANDOFF_SDC).new $::env(HANDOFF_SDC)
