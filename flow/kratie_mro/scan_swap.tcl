# scan flops
# Each DFFHQN becomes the SDFH of its size and threshold, keeping its name, QN polarity and
# place. SE goes to scan_en and SI stays open until the chains are stitched. The reset
# synchronizers are DFFASRHQN, which has no scan twin, so they stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([RL])$} $master_name -> size threshold]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      utl::error FLW 910 "$master_name on [$inst getName] has no scan twin"
    }
    continue
  }
  set twin [$db findMaster "SDFHx${size}_ASAP7_75t_${threshold}"]

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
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
puts "scan swap: $swapped flops, $kept reset synchronizer flops left as they are"
