# Placed top against the flow's rules, in one mode a session

source flow/top/load.tcl

set mode $::env(CHECK_MODE)
set reports $build/reports
file mkdir $reports

load_libs
read_db $build/3_3_place.odb
read_sdc_strict constraints/voq_top_$mode.sdc
load_parasitics
estimate_parasitics -placement
check_unconstrained $reports/check_${mode}_unconstrained.rpt

if {$mode eq "func"} {
  check_slices
  global_connect
  check_supplies
  check_placement
  check_chains 8
}
puts "top check ($mode): passed"
