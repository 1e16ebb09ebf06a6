# voq_slice global placement and placement repair

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/4_scan_swap.odb
read_sdc constraints/voq_slice_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/5_place.odb
write_def $build/5_place.def
