# Timing ECO on the routed top, both modes at SS and FF

set ::clock_tree_built 1
source flow/top/load.tcl
load_libs

# The parity ECO of the slice starts this stage from the frozen top's routed database instead.
if {[info exists ::env(TOP_ECO_START)]} {
  read_db $::env(TOP_ECO_START)
} else {
  read_db $build/5_3_clock.odb
}

# Modes
# Scan shift hops pass between the slices' and the spine's trees, which functional mode does not
# time for hold, so both modes are loaded and repaired together.
set_mode func
load_constraints
set_mode shift
read_sdc_strict constraints/voq_top_shift.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  define_scene shift_$corner -mode shift -liberty [concat [cell_libs $corner] $::env(SLICE_LIB_$corner)]
}
load_parasitics
source flow/top/routed.tcl

extract_routed eco_before
report_modes eco_before

hold_routed_state

# Repair
global_route -start_incremental

# scan_en and test_mode are freed from case analysis in shift mode for the electrical repair, as in
# the earlier stages. Setup comes before hold, so that hold repair keeps what setup won. Hold is
# repaired to 12 ps because flat timing reads hold on the top's port paths 6 to 11 ps worse than
# this session does: there the slices' own netlists and parasitics replace their views, and the
# port budgets count from the mean arrival over the slices' registers too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
repair_hold_slvt 12

legalize_and_reroute eco_first
extract_routed eco_first
report_modes eco_first

# Second round
# The new cells and routes move the parasitics of their neighbours, and in one build hold at FF
# went from +12 ps on the repair's own figures to -1.4 ps once the touched nets were routed. The
# repair therefore runs once more on the routed result, and only what it changes is routed again.
hold_routed_state
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold_slvt 12
legalize_and_reroute eco

global_connect
check_supplies
extract_routed eco
report_modes eco

save_stage 5_4_eco 1
