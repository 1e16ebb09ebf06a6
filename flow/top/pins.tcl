# Ports by edge

source flow/top/load.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]

# Spine and channels, from the slices, less the rows' clearance
set spine_low -Inf
set spine_high Inf
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set spine_low [expr {$spine_low + 0.4}]
set spine_high [expr {$spine_high - 0.4}]
set north_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    lappend north_edges [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set north_edges [lsort -real -index 0 $north_edges]

# Channel c lies east of column c. Pins keep half a micron from the slices on each side to leave
# room for the router.
proc channel {index} {
  global north_edges
  set low [expr {[lindex $north_edges $index 1] + 0.5}]
  set high [expr {[lindex $north_edges [expr {$index + 1}] 0] - 0.5}]
  return $low-$high
}
puts "spine $spine_low to $spine_high um, channels [channel 0], [channel 1], [channel 2] um"

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}

# West: clock, reset, ingress, credits
set west [port_names {clk rst_n in_* crd_*}]
set_io_pin_constraint -pin_names $west -region left:$spine_low-$spine_high

# East: egress
set east [port_names {out_*}]
set_io_pin_constraint -pin_names $east -region right:$spine_low-$spine_high

# North: fault sideband above the middle channel
set north [port_names {flt_*}]
set_io_pin_constraint -pin_names $north -region top:[channel 1]

# South: ring and test controls below the middle channel
set south [port_names {ring_* test_mode scan_en}]
set_io_pin_constraint -pin_names $south -region bottom:[channel 1]

# South: scan chain ends below the channel next to their column, so that chain k starts and ends
# near slice k (columns 0 and 1 share channel 0, columns 2 and 3 share channel 2)
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < 8} {incr chain} {
  set ends [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain % 4 < 2} { lappend scan_west {*}$ends } else { lappend scan_east {*}$ends }
}
set_io_pin_constraint -pin_names $scan_west -region bottom:[channel 0]
set_io_pin_constraint -pin_names $scan_east -region bottom:[channel 2]

set placed [llength [concat $west $east $north $south $scan_west $scan_east]]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "$ports ports, but only $placed have an edge"
}

# North and south pins stay off M7, whose power straps cross both edges of the channels, and every
# pin is long enough to take its via inside the die.
set_pin_length -hor_length 0.5 -ver_length 0.5
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks

save_stage 2_2_pins
