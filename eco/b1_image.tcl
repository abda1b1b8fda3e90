# picture of the patched region
foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# region around the cells on the new nets, with a margin of 4 um; every patch net is
# highlighted
set file [open $::env(B1_OUT_DIR)/patch_nets.txt]
set x0 ""
foreach line [split [string trim [read $file]] \n] {
  lassign $line name kind
  set net [$block findNet $name]
  select -type Net -name $name -highlight 0
  if {$kind ne "new"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
close $file
set margin 4.0
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
  [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
puts "patched region: $area um"

save_image -area $area -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} $::env(LAYOUT_IMAGE)
