# voq_slice hold repair on the routed database, both modes at SS and FF on extracted parasitics

source flow/common/kit.tcl
source flow/common/slice.tcl
set corners $repair_corners
source flow/common/views.tcl
source flow/common/stage.tcl
set_thread_count $threads
read_db $build/9_detailed_route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
file mkdir $build/reports $build/route_eco

# Modes
# Shift times clk and ring_clk as one domain and functional mode does not, so both are loaded and
# repaired together.
set ::clock_tree_built 1
set_mode func
read_sdc constraints/voq_slice_func.sdc
set_propagated_clock [all_clocks]
set_mode shift
foreach corner $repair_corners {
  define_scene shift_$corner -mode shift -liberty [concat [cell_libs $corner] $macro_libs]
}
read_sdc constraints/voq_slice_shift.sdc
set_propagated_clock [all_clocks]

proc extract_routed { name } {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route_eco/$name.spef
  read_spef $build/route_eco/$name.spef
}

proc report_hold { name } {
  global build repair_corners
  set lines {}
  foreach scene [concat $repair_corners [lmap corner $repair_corners { string cat shift_ $corner }]] {
    lappend lines [format "%s %s  setup %.1f ps  hold %.1f ps" $name $scene \
      [worst_path_slack max $scene] [worst_path_slack min $scene]]
  }
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/${name}_hold.rpt
  puts [join $lines "\n"]
  set channel [open $build/reports/${name}_summary.txt w]
  puts $channel [join $lines "\n"]
  close $channel
}

extract_routed route_eco_before
report_hold route_eco_before

# Nets and cells as routed
# A net counts as touched once its pins, or the place of a cell on it, differ from the routed state.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
set routed_nets [net_signatures]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } continue
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
  $inst setPlacementStatus LOCKED
}

# Repair
# Hold is repaired to 12 ps, the margin of the top's own routed repair, since the repair behind
# global routing (15 ps on its estimate) ended at 2 ps on the routed layout.
set route_hold_margin 12
global_route -start_incremental
repair_hold $route_hold_margin

# Only new and resized cells are legalized, so that the rest of the routing stands.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $routed_masters $name] && [[$inst getMaster] getName] ne [dict get $routed_masters $name] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name [dict keys $routed_masters] {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } { $inst setPlacementStatus PLACED }
}
check_placement

set touched 0
dict for {name signature} [net_signatures] {
  if { [dict exists $routed_nets $name] && [dict get $routed_nets $name] eq $signature } continue
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  incr touched
}
puts "route eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $build/reports/route_eco_congestion.rpt

# Detailed route of the touched nets, with the router settings of the first route
source flow/slice/route_setup.tcl
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_layer \
  -output_drc $build/reports/route_eco_drc.rpt -verbose 1
remove_route_keep_outs

set report [open $build/reports/route_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route eco: $violations violations"
if { $violations > 0 } {
  write_db $build/10_route_eco_failed.odb
  error "the ECO route left $violations violations, see $build/reports/route_eco_drc.rpt"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
extract_routed route_eco
report_hold route_eco

write_db $build/10_route_eco.odb
write_def $build/10_route_eco.def
