# remaining router markers
# Some register file pins lie 24 nm from the M4 ground strap beside them, and a route can
# end with a spacing marker at one of them that the routing session does not clear. Such
# nets are routed again alone, before the fill cells go in, in a session of their own
# without timing and from guides drawn without the flow's capacity derating, so that they
# may come in by another track.
read_db $::env(ROUTE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
drt::check_drc -output_file $::env(ROUTE_CHECK)
set block [ord::get_db_block]

# A net routed again can end with a marker of its own, so this repeats up to three times.
for {set pass 1} {$pass <= 3} {incr pass} {
  set report [open $::env(ROUTE_CHECK)]
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    lappend names $name
  }
  close $report

  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  puts "route check, pass $pass: [llength $nets] nets with markers"
  if {![llength $nets]} {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ROUTE_CHECK) -verbose 1
}
write_db $::env(ROUTE_DB)
