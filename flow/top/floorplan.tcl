# Die, spine rows and the eight slices

source flow/top/load.tcl

load_lefs
load_libs
read_verilog $::env(TOP_NETLIST)
link_design voq_top
load_constraints

# Die and rows
# The die follows the slice outline: two slice rows, the 50 um spine and a 5 um margin at each edge.
set edge_margin 5.0
set channel 10.0
set spine_height 50.0
set slice_master [[ord::get_db] findMaster voq_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set die_width [expr {2 * $edge_margin + 4 * $slice_width + 3 * $channel}]
set die_height [expr {2 * $edge_margin + 2 * $slice_height + $spine_height}]
puts "die $die_width x $die_height um"
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# The spine between the two slice rows is the only place for the top's own cells. Rows are kept
# on the die's row grid and clear of the slice edges by 0.4 um. The rails of the outer rows carry
# via stacks up to M7, and their M5 pads leave the router no room to reach the slices' M5 pins
# when those rows touch the slices.
set spine_low [expr {$edge_margin + $slice_height}]
set spine_high [expr {$spine_low + $spine_height}]
set edge_clearance 0.4
set block [ord::get_db_block]
set rows_low [ord::microns_to_dbu [expr {$spine_low + $edge_clearance}]]
set rows_high [ord::microns_to_dbu [expr {$spine_high - $edge_clearance}]]
set pocket_low [ord::microns_to_dbu 1.0]
set pocket_high [ord::microns_to_dbu [expr {$edge_margin - $edge_clearance}]]
set row_site [[lindex [$block getRows] 0] getSite]
set pocket_rows {}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $pocket_low && [$box yMax] <= $pocket_high} {
    lappend pocket_rows [list [$box yMin] [$row getOrient]]
  } elseif {[$box yMax] > $pocket_high && [$box yMin] < $rows_low} {
    lappend channel_rows [list [$box yMin] [$row getOrient]]
  }
  if {[$box yMin] < $rows_low || [$box yMax] > $rows_high} {
    odb::dbRow_destroy $row
  }
}
set spine_rows [llength [$block getRows]]
puts "spine rows: $spine_rows"

# Slices
# Columns are 10 um apart and the rows meet the spine. North slices stand R0, south slices MX, so
# that every slice has its pin edge on the spine.
# The slice pins sit on the slice's own M5 tracks, so each column starts on a multiple of the M5
# pitch and the pins land on the top's tracks too. Column steps of 210 um are whole pitches.
set m5_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitchX]]
set column_x0 [expr {floor($edge_margin / $m5_pitch) * $m5_pitch}]
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "voq_slice"} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] != 8} {
  error "expected eight voq_slice instances, found [llength $slices]: $slices"
}

foreach name [lsort -dictionary $slices] {
  if {![regexp {u_slice([0-7])$} $name -> index]} {
    error "slice instance $name does not end in u_slice0 to u_slice7"
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set column [expr {$index % 4}]
  set x [expr {$column_x0 + $column * ($width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $spine_high] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x [expr {$spine_low - $height}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

check_slices

# Ring clock pocket
# ring_clk enters at the south edge below the middle channel, about 163 um of wire from the spine.
# A short block of rows in the south margin under that channel lets the port drive a buffer beside
# its pin, and that buffer drives the long net. The rows keep the die's row pattern and stay 0.4 um
# clear of the south slices. They start 1 um above the die edge, because the supply vias of a rail
# any lower come within M5 spacing of the 0.5 um south pins.
set pocket_width 50.0
set pocket_centre [expr {$column_x0 + 2 * $slice_width + 1.5 * $channel}]
set site_width [$row_site getWidth]
set pocket_x [expr {[ord::microns_to_dbu [expr {$pocket_centre - $pocket_width / 2}]] / $site_width * $site_width}]
set pocket_sites [expr {[ord::microns_to_dbu $pocket_width] / $site_width}]
foreach row $pocket_rows {
  lassign $row y orient
  odb::dbRow_create $block ring_pocket_[llength [$block getRows]] $row_site $pocket_x $y $orient HORIZONTAL $pocket_sites $site_width
}
puts [format "ring clock pocket: %d rows, x %.2f to %.2f um" [llength $pocket_rows] [ord::dbu_to_microns $pocket_x] \
  [ord::dbu_to_microns [expr {$pocket_x + $pocket_sites * $site_width}]]]

# Rows up the middle channel
# Sign-off's placement check numbers the rows from the lowest one and fails where they leave a gap in
# y, so the pocket's rows go on up the south middle channel to the spine, 0.4 um clear of the slices
# on either side. They hold only taps and fill and stay closed to placement until the fill stage, so
# that repair keeps its buffers in the spine and the pocket.
set channel_x [expr {([ord::microns_to_dbu [expr {$pocket_centre - $channel / 2 + $edge_clearance}]] + $site_width - 1) / $site_width * $site_width}]
set channel_sites [expr {([ord::microns_to_dbu [expr {$pocket_centre + $channel / 2 - $edge_clearance}]] - $channel_x) / $site_width}]
foreach row $channel_rows {
  lassign $row y orient
  odb::dbRow_create $block ring_channel_[llength [$block getRows]] $row_site $channel_x $y $orient HORIZONTAL $channel_sites $site_width
}
puts [format "ring clock channel: %d rows, x %.2f to %.2f um" [llength $channel_rows] [ord::dbu_to_microns $channel_x] \
  [ord::dbu_to_microns [expr {$channel_x + $channel_sites * $site_width}]]]

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

save_stage 2_1_floorplan
