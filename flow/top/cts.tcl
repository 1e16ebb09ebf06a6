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

# Fault capture registers
# The fault sideband has the largest input delay of the top (550 ps), counted from the mean clk
# arrival, so its capture registers must not be clocked ahead of that mean. A tree that reaches them
# more than 10 ps early gets a delay tap of their own, RVT buffers in series ahead of their clock
# pins (about 24 ps each at SS), one a round, until they are within 10 ps of the mean. The tap never
# goes past the mean: the short enable paths from flt_valid then fail hold at FF, and their hold
# buffers cost more setup at SS than the later edge gains. The buffers are kept from later repair.
proc clock_midway {data_pin} {
  set edges {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -to $data_pin] 0]
    lappend edges [expr {[sta::time_sta_ui [$path target_clk_arrival]] - [sta::time_sta_ui [$path target_clk_time]]}]
  }
  return [expr {([lindex $edges 0] + [lindex $edges 1]) / 2}]
}

set fault_data_pins [get_fanout -from [get_ports flt_*] -endpoints_only -flat]
set fault_clock_pins [get_pins -of_objects [get_cells -of_objects $fault_data_pins] -filter is_register_clock]
set tap_x 0
set tap_y 0
foreach pin $fault_clock_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  incr tap_x $x
  incr tap_y $y
}
set tap_location [lmap sum [list $tap_x $tap_y] { ord::dbu_to_microns [expr {$sum / [llength $fault_clock_pins]}] }]

estimate_parasitics -placement
set fault_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set mean [mean_clock_arrival clk]
  set arrival [tcl::mathfunc::min {*}[lmap pin $fault_data_pins { clock_midway $pin }]]
  puts [format "fault capture clock: %.1f ps against a mean of %.1f ps, %d delay buffers" $arrival $mean $fault_buffers]
  if {$arrival >= $mean - 10.0} break
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $fault_clock_pins -buffer_name fault_clock_delay \
    -net_name fault_clock_delay -location $tap_location]
  set_dont_touch $buffer
  incr fault_buffers
  estimate_parasitics -placement
}

detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1 > $build/reports/cts_skew.rpt
report_clock_latency -digits 1 > $build/reports/cts_latency.rpt
report_stage cts

save_stage 4_1_cts 1
