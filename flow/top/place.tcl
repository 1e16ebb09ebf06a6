# Global placement of the top's own cells in the spine

source flow/top/load.tcl
open_stage 2_5_scan

# Placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

save_stage 3_1_global
