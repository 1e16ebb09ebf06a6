# Stage summary for the run table: slack per corner, cell area and count

proc worst_path_slack { delay corner } {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } { return "" }
  get_property [lindex $paths 0] slack
}

proc stage_summary { name } {
  global build corners
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set cell_area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] } continue
    set used [expr { $used + $area }]
    if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} } continue
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

  file mkdir $build/reports
  set file [open $build/reports/$name.txt w]
  puts $file "stage $name"
  puts $file "wns [format %.1f [sta::worst_slack -max]]"
  puts $file "tns [format %.1f [sta::total_negative_slack -max]]"
  puts $file "hold [format %.1f [sta::worst_slack -min]]"
  foreach corner $corners {
    puts $file "setup_$corner [format %.1f [worst_path_slack max $corner]]"
    puts $file "hold_$corner [format %.1f [worst_path_slack min $corner]]"
  }
  puts $file "cells $cells"
  puts $file "cell_area [format %.0f $cell_area]"
  puts $file "utilization [format %.1f [expr { 100 * $used / $core_area }]]"
  close $file
  puts "summary [string map {\n { }} [string trim [read [set file [open $build/reports/$name.txt]]]]]"
  close $file
}
