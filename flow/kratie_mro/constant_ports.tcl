# constant outputs
# Placement's repair leaves every constant output of one value on a single net from one
# tie cell, which runs along the east edge and broke the slew limit at its far end. Each
# such port gets a tie cell of its own beside its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set split 0
foreach net [$block getNets] {
  set ports [lsearch -all -inline -exact -not [lmap bterm [$net getBTerms] {
    expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : ""}
  }] ""]
  if {[llength $ports] == 0} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq ""} {
    continue
  }

  set master [[$tie getInst] getMaster]
  set pin [[$tie getMTerm] getName]
  foreach bterm $ports {
    # brackets would read as a bus index in the parasitics
    set name "constant_[string map {[ _ ] {}} [$bterm getName]]"
    set port_net [odb::dbNet_create $block "${name}_net"]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm $pin] connect $port_net
    $bterm connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr split
  }

  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
}
if {$split} {
  detailed_placement
}
puts "constant outputs: $split ports on tie cells of their own"
