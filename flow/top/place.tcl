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
# the rest of the top (about 20% full). The rows of the ring clock pocket and channel are not spine rows.
set band_rows 64
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] {
  if {[string match ring_* [$row getName]]} continue
  [$row getBBox] yMin
}]]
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

# Fault capture registers
# The fault sideband comes down the channel under the flt_* pins with the largest input delay of
# the top (550 ps). Its capture registers and their enable logic are held to the top rows of the
# spine where that channel ends, so the wire from the pins ends at the registers. The region is
# made about three times their width, because the placer keeps every other cell out of it.
set fault_ports [get_ports flt_*]
set fault_insts {}
foreach cell [get_fanout -from $fault_ports -flat -only_cells] {
  set name [get_full_name $cell]
  if {$name ne ""} { lappend fault_insts [$block findInst $name] }
}
set fault_registers [llength [get_fanout -from $fault_ports -endpoints_only -flat]]

set fault_x 0
foreach port $fault_ports { incr fault_x [[[$block findBTerm [get_full_name $port]] getBBox] xCenter] }
set fault_x [expr {$fault_x / [llength $fault_ports]}]
set channel_low ""
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  if {[lindex $left 1] <= $fault_x && $fault_x <= [lindex $right 0]} {
    set channel_low [lindex $left 1]
    set channel_high [lindex $right 0]
  }
}
if {$channel_low eq ""} { error "the flt_* pins stand over no channel between the north slices" }

set fault_width 0
foreach inst $fault_insts { incr fault_width [[$inst getMaster] getWidth] }
set fault_rows [expr {int(ceil(3.0 * $fault_width / ($channel_high - $channel_low)))}]
set fault_high [expr {[lindex $row_bottoms end] + $row_height}]
set fault_low [lindex $row_bottoms end-[expr {$fault_rows - 1}]]

set region [odb::dbRegion_create $block fault_capture]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $channel_low $fault_low $channel_high $fault_high
set group [odb::dbGroup_create $region fault_capture]
foreach inst $fault_insts { $group addInst $inst }
puts [format "fault capture: %d cells, %d of them registers, held to x %.2f to %.2f um, y %.2f to %.2f um" \
  [llength $fault_insts] $fault_registers [ord::dbu_to_microns $channel_low] [ord::dbu_to_microns $channel_high] \
  [ord::dbu_to_microns $fault_low] [ord::dbu_to_microns $fault_high]]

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
