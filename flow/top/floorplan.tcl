# Die, spine rows and the eight slices

source flow/top/load.tcl

load_lefs
load_libs
read_verilog $::env(TOP_NETLIST)
link_design voq_top
load_constraints

# Die and rows
set die_width 840.0
set die_height 364.0
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# The spine between the two slice rows is the only place for the top's own cells. Rows are kept
# on the die's row grid and clear of the slice edges by 0.4 um. The rails of the outer rows carry
# via stacks up to M7, and their M5 pads leave the router no room to reach the slices' M5 pins
# when those rows touch the slices.
set spine_low 157.0
set spine_high 207.0
set edge_clearance 0.4
set block [ord::get_db_block]
set rows_low [ord::microns_to_dbu [expr {$spine_low + $edge_clearance}]]
set rows_high [ord::microns_to_dbu [expr {$spine_high - $edge_clearance}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $rows_low || [$box yMax] > $rows_high} {
    odb::dbRow_destroy $row
  }
}
set spine_rows [llength [$block getRows]]
puts "spine rows: $spine_rows"

# Slices
# Columns are 10 um apart and the rows meet the spine. North slices stand R0, south slices MX, so
# that every slice has its pin edge on the spine.
set edge_margin 5.0
set channel 10.0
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
  set x [expr {$edge_margin + $column * ($width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $spine_high] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x [expr {$spine_low - $height}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

check_slices

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

save_stage 2_1_floorplan
