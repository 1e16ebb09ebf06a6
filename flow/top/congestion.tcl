# Global routing of the placed top, for congestion only (the database is not saved)

source flow/top/load.tcl
open_stage 3_3_place

set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
