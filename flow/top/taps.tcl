# Well taps and row ends in the spine, the ring clock pocket and the channel rows

source flow/top/load.tcl
open_stage 2_2_pins
set block [ord::get_db_block]

# The spine rows already stop short of the slices, so no halo is taken off them.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# The ring clock pocket is closed to placement until its port buffer goes in behind the clock tree,
# and the channel rows until fill.
# The blockages fill the gaps between the pocket's taps, since the placement check fails a fixed
# cell under a blockage and the placers move cells into a soft one.
set pocket_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match PHY_* [$inst getName]]} {
    lappend pocket_cells [$inst getBBox]
  }
}
set pocket_blockages 0
foreach row [$block getRows] {
  if {![string match ring_pocket_* [$row getName]] && ![string match ring_channel_* [$row getName]]} continue
  set row_box [$row getBBox]
  set taken {}
  foreach box $pocket_cells {
    if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  set x [$row_box xMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span low high
    if {$low > $x} {
      odb::dbBlockage_create $block $x [$row_box yMin] $low [$row_box yMax]
      incr pocket_blockages
    }
    set x [expr {max($x, $high)}]
  }
}
puts "ring clock pocket and channel: $pocket_blockages placement blockages between their taps"

save_stage 2_3_taps
