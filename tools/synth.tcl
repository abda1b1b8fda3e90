# settings come from the environment that tools.mk exports
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# libraries
# The slow libraries come first because the first file sets the units (ps and fF);
# the register file, in ns and pF, comes last.
read_liberty [setting SYNTH_LIBERTY]
set_dont_use [setting SYNTH_DONT_USE]

# sources
set blackbox_options {}
foreach module [setting SYNTH_BLACKBOX] {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}[setting SYNTH_SOURCES]

# registers
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# layout's netlist can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [setting SYNTH_THREADS 1]

# constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# clock gates of the RTL stay, the always-enabled ones too
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/synth.v

# black boxes have no cells to count; report_cell_usage covers such a level
if {[setting SYNTH_BLACKBOX] eq ""} {
  write_cell_counts -netlist $out/synth.v -top $top -macro_lib [lindex [setting SYNTH_LIBERTY] end] $out/cell_counts.txt
}
