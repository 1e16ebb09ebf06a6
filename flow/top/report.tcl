# Placement-stage timing at SS, with OCV and uncertainty from the SDC and the slice's SS view

source flow/top/load.tcl
open_stage 3_3_place

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# Paths
# Ideal clocks: the slice's arcs already hold its own insertion delay, which the clock tree will
# take back by reaching the slice clock pins that much earlier.
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end -digits 1 \
  -slack_max 0 > $reports/place_setup_ends.rpt
report_checks -path_delay max -to [get_pins u_slice*/*] -group_path_count 3 -digits 1 > $reports/place_into_slices.rpt
report_checks -path_delay max -from [get_pins u_slice*/*] -group_path_count 3 -digits 1 > $reports/place_from_slices.rpt

# Summary
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [format "stage place  wns %.1f ps  tns %.1f ps  hold %.1f ps  cells %d  area %.1f um2" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells $area]
puts $summary
set channel [open $reports/place_summary.txt w]
puts $channel $summary
close $channel

# Unconstrained endpoints stop the flow, after the reports are written.
check_unconstrained $reports/place_unconstrained.rpt
close [open $build/3_4_report.done w]
