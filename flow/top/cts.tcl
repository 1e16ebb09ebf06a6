# Clock trees of clk and ring_clk, and the port budgets against the built tree

source flow/top/load.tcl
open_stage 3_3_place

# Slice insertion delay
# The slice view states the delay from its clk pin to its registers as max_clock_tree_path. The tree
# builder balances sinks with that delay, so each slice clk pin is reached that much earlier than the
# spine registers.
proc slice_insertion {lib pin} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "no pin $pin in $lib" }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $body -> delays]} {
    error "no max_clock_tree_path on pin $pin in $lib"
  }
  set delays [split $delays ,]
  return "[lindex $delays 0] to [lindex $delays end]"
}
set slice_clk_insertion [slice_insertion $::env(SLICE_LIB_SS) clk]
set slice_ring_insertion [slice_insertion $::env(SLICE_LIB_SS) ring_clk]
puts "slice view insertion delay over its slew table: clk $slice_clk_insertion ps, ring_clk $slice_ring_insertion ps"

# Clock trees
# The platform's clock wire estimate (51 ohm/um) is far above what the tree is routed on, so clock
# wires are estimated as M5. The tree is built from the fast threshold flavour to keep it short,
# since on-chip variation costs 5% of its latency each way. Skew is bounded so that the builder
# does not spend it on timing, which would move the registers on port paths away from the mean
# arrival that the port budgets count from. Tree cells stand at most 50 um apart: left free, the
# builder hung leaf buffers up to 125 um from their driver, and the slew there reached 173 ps at SS.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_cts_config -distance_between_buffers 50
build_clock_tree {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} BUFx12f_ASAP7_75t_L 30 50

# The ring_clk tree spans the die with 28 sinks, and the builder does not keep the distance there
# (CTS-0945). Clock wires over 70 um get a buffer, which in practice touches only that tree: a
# shorter limit reaches into the clk tree and unbalances it.
repair_clock_nets -max_wire_length 70

# Port budgets behind the tree
set ::clock_tree_built 1
load_constraints
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1 > $build/reports/cts_skew.rpt
report_clock_latency -digits 1 > $build/reports/cts_latency.rpt
report_stage cts

save_stage 4_1_cts 1
