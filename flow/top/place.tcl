# Global placement of the top's own cells in the spine

source flow/top/load.tcl
open_stage 2_5_scan

set block [ord::get_db_block]

# Column OR stages
# Each stage goes into a band across the middle of the spine, between the edges of its own column,
# where its two slices put out the same bits at the same x. Left to itself the placer pulls a stage
# towards the chain registers. The band is tall enough for the 586 chain wires from one stage to the
# next to run straight: M2, M4 and M6 leave about 30 free horizontal tracks a micron, so the chain
# wants some 20 um. The placer closes a region to every other cell, which keeps 33 um of the spine for
# the rest of the top (about 20% full).
set band_rows 64
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row [expr {([llength $row_bottoms] - $band_rows) / 2}]
set band_low [lindex $row_bottoms $first_row]
set band_high [expr {$band_low + $band_rows * $row_height}]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_egress_chain\.g_column\\?\[([0-9]+)\\?\]\.u_column_or/} [$inst getName] -> column]} {
    dict lappend members $column $inst
  }
}
if {[dict size $members] != [llength $columns]} {
  error "column OR stages found for [dict size $members] columns, slices stand in [llength $columns]"
}

dict for {column insts} $members {
  lassign [lindex $columns $column] x_low x_high
  set region [odb::dbRegion_create $block column_or_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $band_low $x_high $band_high
  set group [odb::dbGroup_create $region column_or_$column]
  foreach inst $insts { $group addInst $inst }
  puts [format "column %d: %d OR cells held to x %.2f to %.2f um, y %.2f to %.2f um" $column [llength $insts] \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $band_low] [ord::dbu_to_microns $band_high]]
}

# Reset bypass cells
# The test_mode mux of each reset synchronizer stays the AO22 and inverter of the netlist. Rebuilt
# into one gate, it would put rst_n back on a timed path into the synchronous resets.
set bypass_cells 0
foreach inst [$block getInsts] {
  if {[regexp {reset_sync\.u_(bypass|test_invert)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr bypass_cells
  }
}
if {$bypass_cells != 4} { error "expected the AO22 and inverter of two reset synchronizers, found $bypass_cells cells" }

# Placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

save_stage 3_1_global
