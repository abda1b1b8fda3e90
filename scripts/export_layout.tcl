read_db $::env(EXPORT_DB)

if {[info exists ::env(EXPORT_DEF)] && $::env(EXPORT_DEF) ne ""} {
  write_def $::env(EXPORT_DEF)
}

# the netlist keeps physical cells out, as a simulator wants it
if {[info exists ::env(EXPORT_VERILOG)] && $::env(EXPORT_VERILOG) ne ""} {
  write_verilog $::env(EXPORT_VERILOG)
}
