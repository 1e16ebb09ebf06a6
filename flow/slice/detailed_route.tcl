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

# Macro clock wires stay on the layers of their wide rule
set macro_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [string match macro_clknet_* [$net getName]] } { lappend macro_clock_nets [$net getName] }
}
keep_net_layers $macro_clock_nets M4-M6

file mkdir $build/reports
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1

write_db $build/9_detailed_route.odb
write_def $build/9_detailed_route.def

set report [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"
if { $violations > 0 } { error "detailed routing left $violations violations, see $build/reports/route_drc.rpt" }
