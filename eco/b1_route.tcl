foreach lef $::env(B1_LEF) {
  read_lef $lef
}
set out $::env(B1_OUT_DIR)
read_def $out/patched.def
set block [ord::get_db_block]

set patch_nets {}
set file [open $out/patch_nets.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set patch_nets [lindex $line 0] [lindex $line 1]
}
close $file

# held nets
# Every net outside the patch becomes a special net whose shapes are its wires and vias,
# exactly as routed. The router treats special wiring as fixed, so it neither reroutes
# nor moves them, which wire type FIXED and dont_touch on ordinary nets do not achieve.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held: $held nets as special wiring, $shapes shapes"

# patch nets, up to M6
set_routing_layers -signal M2-M6
global_route -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/route_drc.rpt

set file [open $out/route_drc.rpt]
set faults [regexp -all {violation type} [read $file]]
close $file
if {$faults} {
  error "$faults routing faults on the patch nets, see $out/route_drc.rpt"
}

# Wires of the patch nets, op by op, for the patched database. Junction ids are the
# positions of ops in the stream, so a replay in the same order gives the same ids.
set ops {}
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set ops [set ::odb::dbWireDecoder_$op] $op
}
set file [open $out/patch_wires.txt w]
dict for {net_name kind} $patch_nets {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "patch net $net_name has no wires after routing"
    }
    continue
  }
  puts $file "net $net_name"
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [dict get $ops [$decoder next]]
    switch -- $op {
      PATH {
        puts $file "path [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      JUNCTION - SHORT {
        puts $file "[string tolower $op] [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      POINT {
        puts $file "point [$decoder getPoint]"
      }
      POINT_EXT {
        puts $file "point_ext [$decoder getPoint_ext]"
      }
      VIA {
        puts $file "via [[$decoder getVia] getName]"
      }
      TECH_VIA {
        puts $file "tech_via [[$decoder getTechVia] getName]"
      }
      RECT {
        puts $file "rect [$decoder getRect]"
      }
      ITERM - BTERM - RULE {
      }
      END_DECODE {
        break
      }
      default {
        error "wire op $op of $net_name is not handled"
      }
    }
  }
  puts $file "end"
}
close $file
