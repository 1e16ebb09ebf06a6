# Router settings of every slice route: macro clock layers and the V1 keep-outs

# Macro clock wires stay on M4 to M6
set macro_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [string match macro_clknet_* [$net getName]] } { lappend macro_clock_nets [$net getName] }
}
if { [llength $macro_clock_nets] == 0 } { error "no macro clock nets" }
keep_net_layers $macro_clock_nets M4-M6

# Keep-out around the supply V1 cuts
# The deck wants 30 nm between the corners of two V1 cuts (V1.S.3), and the technology LEF gives
# the router only its 18 nm cut spacing, so signal V1s on cell pins beside a rail stood diagonal
# to the grid's cuts. A V1 blockage 12 nm larger than each supply cut keeps every signal cut at
# least 30 nm from its corners. The blockages are removed again before the database is written.
set block [ord::get_db_block]
set v1 [[[ord::get_db] getTech] findLayer V1]
set margin [expr { round(0.012 * [$block getDefUnits]) }]
set route_keep_outs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } continue
      foreach shape [$box getViaBoxes] {
        if { [[$shape getTechLayer] getName] ne "V1" } continue
        lappend route_keep_outs [odb::dbObstruction_create $block $v1 \
          [expr { [$shape xMin] - $margin }] [expr { [$shape yMin] - $margin }] \
          [expr { [$shape xMax] + $margin }] [expr { [$shape yMax] + $margin }]]
      }
    }
  }
}
puts "route: [llength $route_keep_outs] V1 keep-outs around supply cuts"

proc remove_route_keep_outs {} {
  global route_keep_outs
  foreach keep_out $route_keep_outs { odb::dbObstruction_destroy $keep_out }
  set route_keep_outs {}
}
