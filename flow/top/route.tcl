# Detailed route, signals on M2 to M7

set ::clock_tree_built 1
source flow/top/load.tcl
open_stage 5_1_groute

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# A layout with markers left is kept under another name for a look, so that make never takes it
# for a finished stage.
set channel [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $build/5_2_route_failed.odb
  write_def $build/5_2_route_failed.def
  error "detailed routing left $violations violations, see $build/reports/route_drc.rpt"
}

save_stage 5_2_route 1
