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

# Macro clock wires stay on the layers of their wide rule
set macro_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [string match macro_clknet_* [$net getName]] } { lappend macro_clock_nets [$net getName] }
}
keep_net_layers $macro_clock_nets M4-M6

# Keep-out around the supply V1 cuts
# The deck wants 30 nm between the corners of two V1 cuts (V1.S.3), and the technology LEF gives
# the router only its 18 nm cut spacing, so signal V1s on cell pins beside a rail stood diagonal
# to the grid's cuts. A V1 blockage 12 nm larger than each supply cut keeps every signal cut at
# least 30 nm from its corners. The blockages are removed again before the database is written.
set block [ord::get_db_block]
set v1 [[[ord::get_db] getTech] findLayer V1]
set margin [expr { round(0.012 * [$block getDefUnits]) }]
set keep_outs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } continue
      foreach shape [$box getViaBoxes] {
        if { [[$shape getTechLayer] getName] ne "V1" } continue
        lappend keep_outs [odb::dbObstruction_create $block $v1 \
          [expr { [$shape xMin] - $margin }] [expr { [$shape yMin] - $margin }] \
          [expr { [$shape xMax] + $margin }] [expr { [$shape yMax] + $margin }]]
      }
    }
  }
}
puts "detailed route: [llength $keep_outs] V1 keep-outs around supply cuts"

file mkdir $build/reports
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

write_db $build/9_detailed_route.odb
write_def $build/9_detailed_route.def

set report [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"
if { $violations > 0 } { error "detailed routing left $violations violations, see $build/reports/route_drc.rpt" }
