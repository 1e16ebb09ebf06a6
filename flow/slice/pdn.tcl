# voq_slice power grid: M1 and M2 rails, M5 and M6 straps, dense M5 straps over the macros

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose M6 straps are the block's supply pins
# A 0.018 um M1 rail has about 70 ohm/um, so a large clock buffer halfway between two straps lost
# several mV on the rail alone. M2 rails over the M1 rails bring that to about 28 ohm/um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset 2.0

# Straps at the row ends beside the register files
# Rows stop at the halo of a register file, and the regular straps can miss the cut rows by up to
# a pitch. A rail fed from one end only then carried the macro clock buffers beside the macro
# and dropped 32 mV, so a strap pair is put just inside every row end that is not a core edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set pair_width [expr { 2 * $m5_strap_width + $m5_strap_spacing }]
set row_ends {}
set pockets {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [string match clock_pocket_* [$row getName]] } {
    lappend pockets [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }]]
    continue
  }
  if { [$box xMin] > [$core xMin] } { lappend row_ends [list [expr { double([$box xMin]) / $dbu }] 1] }
  if { [$box xMax] < [$core xMax] } { lappend row_ends [list [expr { double([$box xMax]) / $dbu }] -1] }
}
set gap [expr { 2 * $m5_strap_spacing }]
foreach end [lsort -unique $row_ends] {
  lassign $end x side
  set left [expr { $side > 0 ? $x + $row_end_inset : $x - $row_end_inset - $pair_width }]

  # A regular pair at the end serves already, and one that is too close moves the new pair inward
  set first [expr { $core_left + $m5_strap_offset }]
  set regular [expr { $first + round(($left - $first) / $m5_strap_pitch) * $m5_strap_pitch }]
  if { abs($regular - $left) < $pair_width + $gap } {
    if { $side > 0 ? $regular >= $x : $regular + $pair_width <= $x } continue
    set left [expr { $regular + $side * ($pair_width + $gap) }]
  }
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr { $left - $core_left }] -number_of_straps 1
}

# One strap pair across each clock pocket
# The pockets lie in the pair channels, where M5 carries the lanes' data, so a pocket takes no pair
# at its row ends. A regular pair crosses most of them, and one at the centre serves the rest.
set first [expr { $core_left + $m5_strap_offset }]
foreach pocket [lsort -unique $pockets] {
  lassign $pocket low high
  set regular [expr { $first + ceil(($low + $row_end_inset - $first) / $m5_strap_pitch) * $m5_strap_pitch }]
  if { $regular + $pair_width <= $high - $row_end_inset } continue
  set left [expr { ($low + $high - $pair_width) / 2 }]
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr { $left - $core_left }] -number_of_straps 1
}

# A cut every 0.54 um joins the two rails about as well as a full row of cuts. Every supply V1 cut
# keeps signal V1s away from its corners in detailed routing, so fewer cuts leave more pin access.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $rail_cut_pitch
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# A register file draws about 8 mA and an SRAM about 5 mA. Their own M5 straps, wider and denser
# than the core's, take that current from the M4 supply bars up to every M6 strap above the
# macro. The small halo keeps the core straps in the channels and beside the macros.
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo $macro_grid_halo
add_pdn_stripe -grid register_files -layer M5 -width $regfile_strap_width -spacing $m5_strap_spacing \
  -pitch $regfile_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -spacing $m5_strap_spacing \
  -pitch $sram_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Landings on the macros' supply pins
# The kit's memories are black boxes whose M4 supply pins are 0.096 um tall, and pdngen makes
# every V4 landing on them as tall. Inside the pin that is clean. A DRC run that does not draw the
# black boxes' pins, as a run on the level above the slice does, sees each landing alone, and an
# M4 shape whose vertical width is an even multiple of the 0.024 um minimum breaks M4.W.3. Each
# landing is therefore made 0.072 um tall, three minimum widths, centred in the pin, so that it is
# clean alone and inside the pin. Its cuts keep 0.024 um of M4 above and below (V4.M4.EN.1 asks
# 0.011 um): the register files' row of five cuts stays, and the SRAMs' two full-width cuts become
# one centred cut. Cut columns and the M5 shapes stay as pdngen made them.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set landing_half [expr { round(0.036 * $dbu) }]
set cut_half [expr { round(0.012 * $dbu) }]
set pin_height [expr { round(0.096 * $dbu) }]

proc landing_via { via } {
  global block m4 v4 landing_half cut_half
  set name "[$via getName]_m4_72"
  set new [$block findVia $name]
  if { $new ne "NULL" } { return $new }
  set new [odb::dbVia_create $block $name]
  set columns {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer eq $m4 } {
      odb::dbBox_create $new $layer [$box xMin] -$landing_half [$box xMax] $landing_half
    } elseif { $layer eq $v4 } {
      lappend columns [list [$box xMin] [$box xMax]]
    } else {
      odb::dbBox_create $new $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach column [lsort -unique $columns] {
    odb::dbBox_create $new $v4 [lindex $column 0] -$cut_half [lindex $column 1] $cut_half
  }
  return $new
}

set landings 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] eq "NULL" } continue
      set via [$box getBlockVia]
      set tall 0
      foreach shape [$via getBoxes] {
        if { [$shape getTechLayer] eq $m4 && [$shape yMax] - [$shape yMin] == $pin_height } { set tall 1 }
      }
      if { !$tall } continue
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      odb::dbSBox_create $swire [landing_via $via] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr landings
    }
  }
}
if { $landings == 0 } { error "no macro supply landing found to reshape" }
puts "macro supply landings reshaped to 0.072 um: $landings"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
