# voq_slice fill, supply connections and the final database, DEF and netlist

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/10_route_eco.odb

# The clock pockets open for fill
set block [ord::get_db_block]
set pocket_blockages [$block getBlockages]
if { [llength $pocket_blockages] == 0 } { error "no clock pocket blockages" }
foreach blockage $pocket_blockages { odb::dbBlockage_destroy $blockage }

filler_placement $fill_cells
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Every row full: the cells must cover exactly the rows' area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } continue
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set site [[lindex [$block getRows] 0] getSite]
set gap [expr { ($row_area - $cell_area) / ([$site getWidth] * [$site getHeight]) }]
puts [format "fill: %.0f sites of the rows left empty" $gap]
if { abs($gap) > 0.5 } { error [format "rows are not full: %.0f sites empty" $gap] }

file mkdir $build/final
write_db $build/final/voq_slice.odb
write_def $build/final/voq_slice.def
write_verilog -remove_cells $fill_cells $build/final/voq_slice.v
