# east strip
# The count banks stand beside their register files, and the free-return and release
# lanes beside the frh_ and rel_ pins, all on the east edge, as the floorplan plans them.
# The placer had kept them there in the 900 MHz layouts and the first 1G top, but on the
# next 1G partition views its first global placement, which runs without the pins, put
# them in the west strip, and the later placement kept them there: a gated release-lane
# clock net then ran 250 um and missed by 621 ps. For that first placement only, their
# cells are held inside the strip east of the partitions by an inclusive region, which
# the scan stitch hook takes away again (global_place_done.tcl). Held through the whole
# placement, the region kept their repair buffers out of the strip.
source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set geometry [top_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set strip_x0 [expr {[lindex [dict get $geometry u_part3] 0] + [dict get $geometry part_w] + [um 1.08]}]

set region [odb::dbRegion_create $block east_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_x0 $core_y0 $core_x1 $core_y1
set group [odb::dbGroup_create $region east_strip]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^g_(bank|free|release)\\?\[} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 913 "east strip: $members cells held east of x [ord::dbu_to_microns $strip_x0] um"
