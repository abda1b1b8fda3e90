source [file join [file dirname [info script]] geometry.tcl]

# die and core from the partition abstract
set geometry [top_geometry]
set die {}
foreach value [dict get $geometry die] {
  lappend die [ord::dbu_to_microns $value]
}
set core {}
foreach value [dict get $geometry core] {
  lappend core [ord::dbu_to_microns $value]
}
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
puts "top outline: die $die, core $core"
