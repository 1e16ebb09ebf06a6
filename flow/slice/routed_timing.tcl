# voq_slice timing of the routed design, one mode and corner a session

source flow/common/kit.tcl
source flow/common/slice.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
source flow/common/views.tcl
set_thread_count $threads
read_db $build/final/voq_slice.odb
read_spef $build/views/voq_slice_$corner.spef
set scan_ports_free 0
set ::clock_tree_built 1
read_sdc constraints/voq_slice_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/views/voq_slice_$corner.spef

set reports $build/reports/routed/${mode}_$corner
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt

set summary [open $reports/timing.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "setup_wns [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns [format %.1f [sta::total_negative_slack -min]]"

# Dequeue loop through the next-pointer register file
if { $mode eq "func" } {
  set next_pointer [get_cells -filter "ref_name == fakeregfile_128x64" *]
  set loop [find_timing_paths -path_delay max \
    -through [get_pins -of_objects $next_pointer -filter "direction == output"] \
    -to [get_pins -of_objects $next_pointer -filter "name =~ raddr_in*"]]
  report_checks -path_delay max -through [get_pins -of_objects $next_pointer -filter "direction == output"] \
    -to [get_pins -of_objects $next_pointer -filter "name =~ raddr_in*"] -format full_clock_expanded -digits 1 > $reports/dequeue_loop.txt
  puts $summary "dequeue_loop [format %.1f [get_property [lindex $loop 0] slack]]"
}

# Clock pin slew and arrival of the registers, macros left out
set worst_slew 0.0
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [get_property [get_property $pin instance] is_macro] } continue
    set slew [get_property $pin slew_max]
    if { $slew > $worst_slew } { set worst_slew $slew }
  }
}
puts $summary "clock_pin_slew_max [format %.1f $worst_slew]"

# Cells without fill, taps and macros, and their share of SLVT
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} } continue
  if { [regexp {^(DECAP|FILLER)} [$master getName]] } continue
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } { incr slvt }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
puts $summary "cells $cells"
puts $summary "cell_area [format %.0f $cell_area]"
puts $summary "slvt_pct [format %.1f [expr { 100.0 * $slvt / $cells }]]"
close $summary
