# voq_slice detailed route, signals up to M6

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/8_shift_hold.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/voq_slice_func.sdc
set_propagated_clock [all_clocks]

source flow/slice/route_setup.tcl
file mkdir $build/reports
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1
remove_route_keep_outs

write_db $build/9_detailed_route.odb
write_def $build/9_detailed_route.def

set report [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"
if { $violations > 0 } { error "detailed routing left $violations violations, see $build/reports/route_drc.rpt" }
