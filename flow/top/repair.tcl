# Port buffers, electrical and setup repair, legal placement

source flow/top/load.tcl
open_stage 3_2_stitch

# Port buffers
buffer_ports -inputs -outputs

# Repair
# scan_en and test_mode are held by case analysis, which buffer_ports and repair_design skip unless
# told: their nets reach every scan flop and clock gate and need a buffer tree.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0

# Legal placement
detailed_placement
check_placement
global_connect
check_supplies

save_stage 3_3_place
write_def $build/3_3_place.def
write_verilog $build/3_3_place.v
