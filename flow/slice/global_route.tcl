# voq_slice global route, repair on routed parasitics and antenna repair

source flow/common/kit.tcl
source flow/common/slice.tcl
set corners $repair_corners
source flow/common/views.tcl
source flow/common/stage.tcl
set_thread_count $threads
read_db $build/7_shift_hold.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/voq_slice_func.sdc
set_propagated_clock [all_clocks]

# M5 keep-out along the pin edge of the next-pointer register file
# Its supply bars on M4 start 24 nm from the ends of its pins, so the router's vias to M5 tracks
# over the macro left end-of-line and spacing faults at about 90 of its pins. A 0.15 um strip
# without M5 makes every pin be reached from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } continue
  set box [$inst getBBox]
  set strip [expr { round(0.15 * $dbu) }]
  set pin_box [[$inst findITerm raddr_in\[0\]] getBBox]
  if { [$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] } {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr { [$box xMin] + $strip }] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr { [$box xMax] - $strip }] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Macro clock wires stay on M4 to M6
set macro_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [string match macro_clknet_* [$net getName]] } { lappend macro_clock_nets [$net getName] }
}
if { [llength $macro_clock_nets] == 0 } { error "no macro clock nets" }
keep_net_layers $macro_clock_nets M4-M6

# A route with overflow stops here with its congestion report, before any detailed routing.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary global_route_first

# Routed parasitics move setup by tens of ps, so repair again before detailed routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Antennas
# The kit's technology LEF has no antenna rules and its library no diode, so this repairs with
# bridges only and is expected to find nothing.
repair_antennas -jumper_only
check_antennas -report_file $build/reports/antenna_global.txt

estimate_parasitics -global_routing
stage_summary global_route

write_db $build/8_global_route.odb
write_def $build/8_global_route.def
