# Global route of the repaired top, then repair on the routed estimates; a route that overflows stops here

set ::clock_tree_built 1
source flow/top/load.tcl
load_libs
read_db $build/4_2_repair.odb

# Repair from here on keeps to the limits of the design and does not buffer against crosstalk, which
# none of them asks for. With it, the repair below put 8,655 buffers into 8,593 spine nets.
skip_crosstalk_repair

# Modes
# Scan shift hops between the slices' and the spine's trees are timed for hold only in shift mode,
# so both modes are loaded and hold is repaired in both.
set_mode func
load_constraints
set_mode shift
read_sdc_strict constraints/voq_top_shift.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  define_scene shift_$corner -mode shift -liberty [concat [cell_libs $corner] $::env(SLICE_LIB_$corner)]
}
load_parasitics

# Fault sideband port nets
# The flt_* pins stand on the north edge, and each of their nets runs 168 um down the middle channel
# to its input buffer at the top of the spine, driven only by the sender's cell. The slew at that
# buffer is mostly the driver against the wire's capacitance, and on M7 at the default spacing the
# slowest reached 321.7 ps at SS in sign-off, over the buffer's limit of 320 ps. Triple spacing takes
# most of the coupling off these nets. Wider wires made it worse, since they add capacitance.
create_ndr -name fault_port -spacing {M5:M7 0.096}
foreach net [get_nets -of_objects [get_ports flt_*]] {
  assign_ndr -ndr fault_port -net [get_full_name $net]
}

# Global route
# The spine is routed on M2 to M7 and M8/M9 carry power alone. Without -allow_congestion the router
# stops when an edge is short of tracks, so detailed routing never starts on a congested layout.
# Edges over the capacity left by the 0.25 adjustment that still have free tracks are let through.
# The router gets its full fifty rounds, because it otherwise ends early once only such edges remain.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/reports/groute_congestion.rpt

set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_stage groute_first

# Repair on global routes
# Routed estimates add close to 200 ps to the clock latency of the spine registers, so every path
# whose clock branches part early pays more on-chip variation, and the long chain, ingress and port
# wires slow down. Setup is repaired first and then hold. The hold cells, most of them on scan hops,
# move the routes of their neighbours, so setup is repaired once more on the updated routes. The
# scan_en and test_mode trees are repaired with both ports free, here in shift mode, which is the
# mode that commands act on.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 20
repair_hold_slvt 0
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute_hold
global_route -start_incremental
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt

estimate_parasitics -global_routing
report_stage groute

# Antennas
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so nothing can be
# repaired here. The check stays so that a LEF with rules shows up as a failure.
set antenna_nets [check_antennas -report_file $build/reports/groute_antenna.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break an antenna rule and the kit has no diode" }

global_connect
check_supplies
save_stage 5_1_groute 1
