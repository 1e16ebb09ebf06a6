# voq_slice detailed route, signals up to M6

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/8_shift_hold.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/voq_slice_func.sdc
set_propagated_clock [all_clocks]

source flow/slice/route_setup.tcl
file mkdir $build/reports
proc route { report } {
  global signal_layers max_layer
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_layer \
    -output_drc $report -verbose 1
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] { lappend nets $name }
  set places {}
  foreach {match x1 y1 x2 y2 layer} [regexp -all -inline -line {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend places [list $layer $x1 $y1 $x2 $y2]
  }
  return [list [regexp -all -line {^violation type:} $text] [lsort -unique $nets] $places]
}
lassign [route $build/reports/route_drc_first.rpt] violations nets places
puts "detailed route: $violations violations"

# Nets left with a violation are routed again alone, at most twice, with the layer of each
# violation closed around it, so that the router cannot take the same place again. Over a macro
# the whole macro is closed on that layer, because between the dense straps of a macro grid the
# router otherwise puts the cut a few microns along the same track.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc closed_box { x1 y1 x2 y2 } {
  set box [list [ord::microns_to_dbu [expr { $x1 - 0.5 }]] [ord::microns_to_dbu [expr { $y1 - 0.5 }]] \
    [ord::microns_to_dbu [expr { $x2 + 0.5 }]] [ord::microns_to_dbu [expr { $y2 + 0.5 }]]]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } continue
    set macro [$inst getBBox]
    lassign $box left bottom right top
    if { $left < [$macro xMax] && [$macro xMin] < $right && $bottom < [$macro yMax] && [$macro yMin] < $top } {
      return [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]
    }
  }
  return $box
}
for { set round 1 } { $violations > 0 && $round <= 2 } { incr round } {
  set closed {}
  foreach place $places {
    lassign $place layer x1 y1 x2 y2
    lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer] {*}[closed_box $x1 $y1 $x2 $y2]]
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } { error "no net $name in the router's report" }
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  lassign [route $build/reports/route_drc_$round.rpt] violations nets places
  foreach obstruction $closed { odb::dbObstruction_destroy $obstruction }
  puts "detailed route, round $round: $violations violations"
}
file copy -force $build/reports/route_drc_[expr { $round == 1 ? "first" : $round - 1 }].rpt $build/reports/route_drc.rpt
remove_route_keep_outs

write_db $build/9_detailed_route.odb
write_def $build/9_detailed_route.def

if { $violations > 0 } { error "detailed routing left $violations violations, see $build/reports/route_drc.rpt" }
