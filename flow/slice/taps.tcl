# voq_slice tap and end-cap cells

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/2_pdn.odb

# The floorplan has already cut the rows around the macros, wider than the default halo, and its
# clock pockets stand closer to the macros than that halo.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# Clock pockets closed to placement
# The blockages fill the gaps between the taps, since the placement check fails a fixed cell under a
# blockage. The clock tree stage cuts them again around its pin buffers, and fill removes them.
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $tap_master } { lappend tapped [$inst getBBox] }
}
set pocket_rows 0
set pocket_blockages 0
foreach row [$block getRows] {
  if { ![string match clock_pocket_* [$row getName]] } continue
  incr pocket_rows
  set row_box [$row getBBox]
  set taken {}
  foreach box $tapped {
    if { [$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin] } continue
    if { [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax] } continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  if { [llength $taken] == 0 } { error "clock pocket row [$row getName] has no tap" }
  set x [$row_box xMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span low high
    if { $low > $x } {
      odb::dbBlockage_create $block $x [$row_box yMin] $low [$row_box yMax]
      incr pocket_blockages
    }
    set x [expr { max($x, $high) }]
  }
}
if { $pocket_rows != 5 * $pocket_row_count } { error "expected [expr { 5 * $pocket_row_count }] clock pocket rows, found $pocket_rows" }
puts "clock pockets: $pocket_rows rows, $pocket_blockages placement blockages between their taps"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/3_taps.odb
write_def $build/3_taps.def
