# voq_slice placement-stage timing at SS, one mode a session

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/6_scan_stitch.odb
set mode func
if { [info exists ::env(TIMING_MODE)] } { set mode $::env(TIMING_MODE) }
set scan_ports_free 0
read_sdc constraints/voq_slice_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $build/reports/$mode
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.txt

# Dequeue loop through the next-pointer register file
set next_pointer [get_cells -filter "ref_name == fakeregfile_128x64" *]
report_checks -path_delay max -through [get_pins -of_objects $next_pointer -filter "direction == output"] \
  -to [get_pins -of_objects $next_pointer -filter "name =~ raddr_in*"] -format full_clock_expanded -digits 1 > $reports/dequeue_loop.txt

set summary [open $reports/timing.txt w]
puts $summary "wns [format %.1f [sta::worst_slack -max]]"
puts $summary "tns [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns [format %.1f [sta::worst_slack -min]]"
set file [open $reports/dequeue_loop.txt]
regexp {(-?[0-9.]+)\s+slack} [read $file] -> loop_slack
close $file
puts $summary "dequeue_loop $loop_slack"
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} } continue
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } { incr slvt }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
puts $summary "cells $cells"
puts $summary "cell_area [format %.0f $cell_area]"
puts $summary "slvt_pct [format %.1f [expr { 100.0 * $slvt / $cells }]]"
close $summary

# Every supply pin on its net, every shape of the grid joined
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } { incr loose }
  }
}
if { $loose > 0 } { error "$loose supply pins are not connected" }
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# No endpoint may go unconstrained
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/check_setup.txt
set lines [split [string trim [read [set file [open $reports/check_setup.txt]]]] \n]
close $file
if { [llength $lines] > 0 && [lindex $lines 0] ne "" } {
  error "check_setup found unconstrained or unclocked logic, see $reports/check_setup.txt"
}
