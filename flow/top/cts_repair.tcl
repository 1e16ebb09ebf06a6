# Electrical, setup and hold repair behind the clock tree

set ::clock_tree_built 1
source flow/top/load.tcl
open_stage 4_1_reorder

# Slice clock pins in shift
# Shift times clk and ring_clk as one domain, and inside a slice the ring node hands data from
# ring_clk to clk registers with only the hold margin that the slice kept for its own skew. The two
# trees share no branch, so on-chip variation counts on the whole latency of each. The early
# ring_clk edge at a slice must therefore come no sooner than the late clk edge at the same slice,
# at both corners. The ring_clk tree as a whole is delayed first, while every slice pin comes too
# early, so that the top's ring registers and the ring ports keep their place against the slices'
# ring nodes. Each pin that is still early then gets one more buffer of its own a round. The
# buffers are SLVT because their delay grows least from FF to SS, where the clk to ring_clk paths
# pay for the late ring_clk edge, and they are kept from later repair.
proc clock_at_pin {pin delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -to $pin -scenes $corner] 0]
  return [expr {[sta::time_sta_ui [$path target_clk_arrival]] - [sta::time_sta_ui [$path target_clk_time]]}]
}

# How far the early ring_clk edge trails the late clk edge at the least, which the ring_clk to clk
# paths need, and how far the late ring_clk edge trails the early clk edge at the most, which the
# clk to ring_clk paths pay. The setup check of a port gives its early edge, the hold check its
# late one.
proc ring_clock_trail {slice} {
  set clk_check [get_pins "$slice/in_valid"]
  set ring_check [get_pins "$slice/ring_in_data\[0\]"]
  set least Inf
  set most -Inf
  foreach corner {SS FF} {
    set least [expr {min($least, [clock_at_pin $ring_check max $corner] - [clock_at_pin $clk_check min $corner])}]
    set most [expr {max($most, [clock_at_pin $ring_check min $corner] - [clock_at_pin $clk_check max $corner])}]
  }
  return [list $least $most]
}

# ring_clk port buffer and trunk repeater
# The port drives only the short net to a buffer in the ring clock pocket beside its pin. That
# buffer drives the wire up the middle channel to a repeater halfway to the spine, and the repeater
# drives the rest. Sign-off extracts the trunk at the layers' default resistance whatever rule it is
# drawn on, so the whole 166 um from one buffer would give about 80 ps at SS at the first delay
# buffer. The delay buffers below go in behind the repeater, at the spine end of the trunk.
set block [ord::get_db_block]
set pocket_y Inf
set pocket_top 0
set spine_y Inf
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {[string match ring_pocket_* [$row getName]]} {
    set pocket_y [expr {min($pocket_y, $y)}]
    set pocket_top [expr {max($pocket_top, [[$row getBBox] yMax])}]
  } elseif {![string match ring_channel_* [$row getName]]} {
    set spine_y [expr {min($spine_y, $y)}]
  }
}
# The pocket opens for the port buffer.
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $pocket_top} { odb::dbBlockage_destroy $blockage }
}
set pin_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set port_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [get_ports ring_clk]] \
  -buffer_name ring_clk_port -net_name ring_clk_trunk \
  -location [list $pin_x [expr {[ord::dbu_to_microns $pocket_y] + 1.0}]]]
set ring_trunk [get_nets -of_objects [get_pins [get_full_name $port_buffer]/Y]]
create_ndr -name ring_trunk -width {M5 0.12 M6 0.16 M7 0.16} -spacing {M5:M7 0.072}
assign_ndr -ndr ring_trunk -net [get_full_name $ring_trunk]
set spine_entry [list $pin_x [expr {[ord::dbu_to_microns $spine_y] + 0.5}]]

# The channel row halfway up opens for the repeater, and the rest stay closed until fill.
set repeater_y [expr {($pocket_top + $spine_y) / 2}]
set repeater_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[string match ring_channel_* [$row getName]] && [$box yMin] <= $repeater_y && $repeater_y < [$box yMax]} { set repeater_row $row }
}
if {$repeater_row eq ""} { error "no channel row at y [ord::dbu_to_microns $repeater_y] um for the ring trunk repeater" }
set row_box [$repeater_row getBBox]
set opened {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$row_box yMin] && [$box yMax] == [$row_box yMax]} { lappend opened $blockage }
}
foreach blockage $opened { odb::dbBlockage_destroy $blockage }
set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $ring_trunk -buffer_name ring_repeater -net_name ring_trunk_lower \
  -location [list $pin_x [ord::dbu_to_microns [$row_box yMin]]]]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set slices [lsort [lmap inst [get_cells -filter "ref_name == voq_slice" *] { get_full_name $inst }]]
set ring_buffers 0
set delay_buffers {}
for {set round 0} {$round < 60} {incr round} {
  set early {}
  foreach slice $slices {
    if {[lindex [ring_clock_trail $slice] 0] < 0.0} { lappend early $slice }
  }
  if {![llength $early]} break
  if {[llength $early] == [llength $slices]} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net $ring_trunk \
      -buffer_name ring_delay -net_name ring_delay -location $spine_entry]
    lappend delay_buffers $buffer
    incr ring_buffers
  } else {
    foreach slice $early {
      set pin [get_pins $slice/ring_clk]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name ring_delay \
        -net_name ring_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
      lappend delay_buffers $buffer
      incr ring_buffers
    }
  }
  estimate_parasitics -placement
}
foreach slice $slices {
  lassign [ring_clock_trail $slice] least most
  puts [format "%s: ring_clk edge trails clk by %.1f to %.1f ps" $slice $least $most]
}
puts "ring_clk: $ring_buffers delay buffers ahead of the slice pins"

# Ring output registers
# The ring ports' budgets count from the mean ring_clk arrival over every ring register, and nearly
# all of those registers are inside the slices, behind the delay buffers above. The ring_out ports
# have no hold budget, so a tree that reaches the top's ring output registers well ahead of the
# slices' registers fails hold at those ports in flat timing, though the top alone, which sees only
# the slice pins, meets it. Each leaf net that reaches these registers therefore gets a delay buffer
# a round, until they are clocked no more than 10 ps ahead of the slices' ring registers at either
# corner. A slice's ring registers are taken at its pin's edge plus the insertion delay of its view.
proc view_ring_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("ring_clk")} $text]
  set body [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^",]+)} $body -> delay]} {
    error "no insertion delay on ring_clk in $lib"
  }
  return $delay
}

proc ring_ahead {slices data_pins} {
  set ahead -Inf
  foreach corner {SS FF} {
    set insertion [view_ring_insertion $::env(SLICE_LIB_$corner)]
    set slice_edges [lmap slice $slices { clock_at_pin [get_pins "$slice/ring_in_data\[0\]"] max $corner }]
    set slice_mean [expr {[tcl::mathop::+ {*}$slice_edges] / [llength $slice_edges] + $insertion}]
    set top_edge [tcl::mathfunc::min {*}[lmap pin $data_pins { clock_at_pin $pin max $corner }]]
    set ahead [expr {max($ahead, $slice_mean - $top_edge)}]
  }
  return $ahead
}

set ring_out_cells [get_cells -of_objects [get_fanin -to [get_ports {ring_out_data[*] ring_out_sof}] -startpoints_only -flat]]
set ring_out_data_pins [lmap cell $ring_out_cells { get_pins [get_full_name $cell]/D }]
set ring_out_clock_pins [get_pins -of_objects $ring_out_cells -filter is_register_clock]
set tap_x 0
set tap_y 0
foreach pin $ring_out_clock_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  incr tap_x $x
  incr tap_y $y
}
set tap_location [lmap sum [list $tap_x $tap_y] { ord::dbu_to_microns [expr {$sum / [llength $ring_out_clock_pins]}] }]
set ring_out_buffers {}
for {set round 0} {$round < 12} {incr round} {
  set ahead [ring_ahead $slices $ring_out_data_pins]
  puts [format "ring output registers: %.1f ps ahead of the slices' ring registers, %d delay buffers" $ahead [llength $ring_out_buffers]]
  if {$ahead <= 10.0} break
  set by_net {}
  foreach pin $ring_out_clock_pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $by_net {
    lappend ring_out_buffers [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
      -buffer_name ring_out_clock_delay -net_name ring_out_clock_delay -location $tap_location]
  }
  estimate_parasitics -placement
}
# Later repair keeps off the port buffer, the repeater and the delay buffers. They are marked only
# here, because the resizer inserts no buffer next to a marked cell.
set_dont_touch [concat $port_buffer $repeater $delay_buffers $ring_out_buffers]

# Repair
# Setup is repaired with 50 ps in hand, because the spine wires and the clock tree read slower on
# global routes than on the placement estimate, and the repair there has less room. The scan_en and
# test_mode trees are repaired again for the cells that the clock tree moved, with both ports freed
# from case analysis as in placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 50
repair_hold_slvt 5

# Legal placement
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_stage cts_repair

save_stage 4_2_repair 1
