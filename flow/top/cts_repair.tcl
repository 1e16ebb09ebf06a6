# Electrical, setup and hold repair behind the clock tree

set ::clock_tree_built 1
source flow/top/load.tcl
open_stage 4_1_cts

# Repair
# Setup is repaired with 50 ps in hand, because the spine wires and the clock tree read slower on
# global routes than on the placement estimate, and the repair there has less room. The scan_en and
# test_mode trees are repaired again for the cells that the clock tree moved, with both ports freed
# from case analysis as in placement.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 50
repair_hold 5

# Legal placement
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_stage cts_repair

save_stage 4_2_repair 1
