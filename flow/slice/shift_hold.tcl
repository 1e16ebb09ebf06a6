# voq_slice hold repair in scan shift, where clk and ring_clk are timed as one clock domain

source flow/common/kit.tcl
source flow/common/slice.tcl
set corners $repair_corners
source flow/common/views.tcl
source flow/common/stage.tcl
set_thread_count $threads
set stage $::env(SHIFT_HOLD_STAGE)
read_db $build/$::env(SHIFT_HOLD_FROM).odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The functional crossings between the two trees see their 190 ps of latency difference as hold
# in this mode, because the timer checks the D pins of scan flops even with scan_en held at 1.
set ::clock_tree_built 1
read_sdc constraints/voq_slice_shift.sdc
set_propagated_clock [all_clocks]
set routed [expr { $stage eq "8_shift_hold" }]
if { $routed } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
stage_summary ${stage}_before

if { $routed } { global_route -start_incremental }
repair_hold $hold_margin
detailed_placement
if { $routed } {
  global_route -end_incremental -congestion_report_file $build/reports/congestion_shift.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
check_placement
stage_summary $stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/$stage.odb
write_def $build/$stage.def
