# scan flops
# Each DFFHQN becomes the SDFH of its size and threshold. Both have only QN, so the stored
# value and the output polarity stay as synthesized. The instance keeps its name, SE goes
# to scan_en, and SI stays open until the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([RL])$} $master_name -> size threshold]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "scan swap: $master_name on [$inst getName] has no scan twin"
    }
    continue
  }
  set twin [$db findMaster "SDFHx${size}_ASAP7_75t_${threshold}"]

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    lappend connections $pin $net
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
