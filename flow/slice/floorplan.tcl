# voq_slice floorplan: outline, payload pairs, register files and spine-edge pins

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads

read_verilog $build/synth/voq_slice.v
link_design $design
read_sdc constraints/voq_slice_func.sdc
source $platform/setRC.tcl

proc snap { value grid } { expr { floor($value / $grid + 1e-6) * $grid } }

# Outline and rows
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } { set macro_area [expr { $macro_area + $area }] } else { set cell_area [expr { $cell_area + $area }] }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $die_width - $core_margin }] [expr { $die_height - $core_margin }]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "macro area      %9.1f um2" $macro_area]
puts $report [format "cell area       %9.1f um2 (synthesis)" $cell_area]
puts $report [format "core area       %9.1f um2" $core_area]
puts $report [format "utilization     %9.1f %%" [expr { 100 * ($macro_area + $cell_area) / $core_area }]]
puts $report [format "core for %2.0f%%    %9.1f um2, %.1f um tall at %.0f um wide" [expr { 100 * $start_utilization }] \
  [expr { ($macro_area + $cell_area) / $start_utilization }] \
  [expr { ($macro_area + $cell_area) / $start_utilization / ($die_width - 2 * $core_margin) + 2 * $core_margin }] $die_width]
close $report

# Find the macros
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram_256x128 {
      if { ![regexp $bank_pattern $name -> bank] || ![regexp $lane_pattern $name -> lane] } { error "no bank and lane in $name" }
      set pair($bank,$lane) $inst
    }
    fakeram_256x64 {
      if { ![regexp $bank_pattern $name -> bank] } { error "no bank in $name" }
      set pair($bank,4) $inst
    }
    fakeregfile_64x64 {
      if { ![regexp $free_pattern $name -> bank] && ![regexp $bank_pattern $name -> bank] } { error "no bank in $name" }
      set free_list($bank) $inst
    }
    fakeregfile_128x64 { set next_pointer $inst }
  }
}
if { [array size pair] != 10 || [array size free_list] != 2 || ![info exists next_pointer] } {
  error "expected 10 payload macros, 2 free lists and a next-pointer register file"
}

# Payload pairs: bank 0 mirrored with pins east, bank 1 with pins west, one pin channel between them.
# Macro y goes on a 2.16 um grid, where the 0.27 um rows meet the 0.048 um M4 tracks, so the M4
# pins of every macro sit on tracks. x goes on the 0.054 um site grid.
proc width_um { inst } { expr { double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDefUnits] } }
proc height_um { inst } { expr { double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDefUnits] } }

set macro_width [width_um $pair(0,0)]
set pair_width [expr { 2 * $macro_width + $pair_channel }]
set span [expr { 5 * $pair_width + 4 * $pair_gap }]
set first_x [expr { ($die_width - $span) / 2 }]
for { set k 0 } { $k < 5 } { incr k } {
  set x [expr { $first_x + $k * ($pair_width + $pair_gap) }]
  set pair_left($k) $x
  set pair_right($k) [expr { $x + $pair_width }]
  set y [snap [expr { $die_height - $macro_top_margin - [height_um $pair(0,$k)] }] 2.16]
  place_macro -macro_name [$pair(0,$k) getName] -location [list [snap $x 0.054] $y] -orientation MY
  place_macro -macro_name [$pair(1,$k) getName] -location [list [snap [expr { $x + $macro_width + $pair_channel }] 0.054] $y] -orientation R0
}

# Next pointers at the centre of the band, free lists either side with pins toward it
set centre [expr { $die_width / 2 }]
set y [snap $regfile_y 2.16]
place_macro -macro_name [$next_pointer getName] -location [list [snap [expr { $centre - [width_um $next_pointer] / 2 }] 0.054] $y] -orientation R0
place_macro -macro_name [$free_list(0) getName] -location [list [snap [expr { $centre - $free_list_offset - [width_um $free_list(0)] }] 0.054] $y] -orientation MY
place_macro -macro_name [$free_list(1) getName] -location [list [snap [expr { $centre + $free_list_offset }] 0.054] $y] -orientation R0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { $inst setPlacementStatus FIRM }
}

# Macro legality
set macros [lmap inst [$block getInsts] { if { [[$inst getMaster] isBlock] } { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if { $other eq $inst } continue
    set next [$other getBBox]
    if { [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax] } {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Rows stop short of every macro
set first_row [lindex [$block getRows] 0]
set row_site [$first_row getSite]
set row_y0 [[$first_row getBBox] yMin]
set row_orient0 [$first_row getOrient]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Clock pockets
# A payload macro's clock pin sits at its top, 42 or 84 um above the rows in front of the macro.
# Sign-off extracts that much M5 at the layer's default resistance of about 20 ohm/um, whatever
# rule it is drawn on, so a buffer at the macro's foot would see about 126 ps at the 25 fF pin. A
# short block of rows at the top of each pair channel therefore holds the pin buffers of the pair's
# two macros right beside their pins. The rows keep clear of both macros and take no other cell
# until fill.
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set pocket_rows 0
for { set k 0 } { $k < 5 } { incr k } {
  set left_box [$pair(0,$k) getBBox]
  set right_box [$pair(1,$k) getBBox]
  set top [expr { min([$left_box yMax], [$right_box yMax]) }]
  set x_low [expr { ([$left_box xMax] + round($pocket_clearance * $dbu) + $site_width - 1) / $site_width * $site_width }]
  set x_high [expr { ([$right_box xMin] - round($pocket_clearance * $dbu)) / $site_width * $site_width }]
  set sites [expr { ($x_high - $x_low) / $site_width }]
  set first [expr { ($top - $row_y0) / $row_height - $pocket_row_count }]
  for { set i $first } { $i < $first + $pocket_row_count } { incr i } {
    set orient [expr { ($i % 2 == 0) ? $row_orient0 : ($row_orient0 eq "R0" ? "MX" : "R0") }]
    odb::dbRow_create $block clock_pocket_${k}_$i $row_site $x_low [expr { $row_y0 + $i * $row_height }] $orient HORIZONTAL $sites $site_width
    incr pocket_rows
  }
}
puts "clock pockets: $pocket_rows rows in the five pair channels"

# Pins on the spine edge: each lane under its pair, the descriptors under the fifth pair and
# the control pins in the middle of lane 2, next to the queue state
proc interleave { first second } {
  set list {}
  foreach a $first b $second { lappend list {*}[concat $a $b] }
  return $list
}
proc bits { bus low high } {
  set list {}
  for { set i $low } { $i <= $high } { incr i } { lappend list "$bus\[$i\]" }
  return $list
}
for { set k 0 } { $k < 4 } { incr k } {
  set lane_pins($k) [interleave [bits in_data [expr { 128 * $k }] [expr { 128 * $k + 127 }]] [bits out_data [expr { 128 * $k }] [expr { 128 * $k + 127 }]]]
}
set lane_pins(4) [interleave [bits in_desc 0 63] [bits out_desc 0 63]]
set placed [concat $lane_pins(0) $lane_pins(1) $lane_pins(2) $lane_pins(3) $lane_pins(4)]
set control {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } continue
  if { [$bterm getName] ni $placed } { lappend control [$bterm getName] }
}
set control [lsort -dictionary $control]
set half [expr { [llength $lane_pins(2)] / 2 }]
set lane_pins(2) [concat [lrange $lane_pins(2) 0 $half-1] $control [lrange $lane_pins(2) $half end]]

set pitch 0.048
set offset 0.012
set pin_width 0.024
set pin_length 0.192
for { set k 0 } { $k < 5 } { incr k } {
  set first [expr { int(ceil(($pair_left($k) - $offset) / $pitch)) }]
  set last [expr { int(floor(($pair_right($k) - $offset) / $pitch)) }]
  set count [llength $lane_pins($k)]
  if { $count > $last - $first + 1 } { error "pair $k has $count pins for [expr { $last - $first + 1 }] tracks" }
  set step [expr { double($last - $first) / $count }]
  set i 0
  foreach name $lane_pins($k) {
    if { [$block findBTerm $name] eq "NULL" } { error "no port $name" }
    set x [expr { $offset + $pitch * ($first + int(($i + 0.5) * $step)) }]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr { $pin_length / 2 }]] -pin_size [list $pin_width $pin_length] -placed_status
    incr i
  }
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
