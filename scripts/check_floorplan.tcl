# Holds the placed voq_slice and the flow settings to the floorplan and scan targets.
# Reads CHECK_DEF and writes CHECK_REPORT, one line for each target; make slice-check runs it.

source flow/common/kit.tcl
source flow/common/slice.tcl

# Targets
set target_die {200.0 162.8}
set target_start_utilization 0.56
# Scan flops, taps and placement repair may add ten points to the starting utilization.
set max_placed_utilization 0.66
set target_chains 4
set target_max_layer M6
set target_pin_layer M5
set target_supply_layer M6
set centre_tolerance 10.0

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set report [open $::env(CHECK_REPORT) w]

proc result { ok text } {
  global report failures
  set line "[expr { $ok ? {pass} : {FAIL} }]  $text"
  puts $report $line
  puts $line
  if { !$ok } { incr failures }
}
proc um { value } { expr { double($value) / [[ord::get_db_block] getDefUnits] } }
proc plain_name { object } { string map {\\ {}} [$object getName] }

# Outline and settings
set die [$block getDieArea]
set margin [expr { round($core_margin * $dbu) }]
lassign [list [expr { [$die xMin] + $margin }] [expr { [$die yMin] + $margin }] [expr { [$die xMax] - $margin }] [expr { [$die yMax] - $margin }]] core_x0 core_y0 core_x1 core_y1
result [expr { abs([um [$die dx]] - [lindex $target_die 0]) < 0.01 && abs([um [$die dy]] - [lindex $target_die 1]) < 0.01 }] \
  "outline [um [$die dx]] x [um [$die dy]] um, target [join $target_die { x }]"
result [expr { $start_utilization == $target_start_utilization }] "flow starts at $start_utilization utilization, target $target_start_utilization"
result [expr { $max_layer eq $target_max_layer && [lindex [split $signal_layers -] end] eq $target_max_layer && [lindex [split $clock_layers -] end] eq $target_max_layer }] \
  "routing layers $signal_layers, clock $clock_layers, top $max_layer, target $target_max_layer"
result [expr { $pin_layer eq $target_pin_layer }] "pin layer $pin_layer, target $target_pin_layer"
result [expr { $scan_chains == $target_chains }] "flow stitches $scan_chains chains, target $target_chains"
result [expr { 2 * $halo_x >= $pair_channel }] "row cut of $halo_x um each side closes the $pair_channel um pair channel"

# Utilization: cells, taps and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr { $used / ([um [expr { $core_x1 - $core_x0 }]] * [um [expr { $core_y1 - $core_y0 }]]) }]
result [expr { $utilization <= $max_placed_utilization }] [format "placed utilization %.1f%%, at most %.0f%%" [expr { 100 * $utilization }] [expr { 100 * $max_placed_utilization }]]

# Macros: legal, paired by bank with pins facing, next pointers at the centre
foreach inst $macros {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= $core_x0 && [$box yMin] >= $core_y0 && [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1 }]
  set placed [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED} }]
  result [expr { $inside && $placed }] "$name inside the core and placed"
  if { $master in {fakeram_256x128 fakeram_256x64} } {
    regexp $bank_pattern $name -> bank
    set lane 4
    regexp $lane_pattern $name -> lane
    set want [expr { $bank == 0 ? "MY" : "R0" }]
    result [expr { [$inst getOrient] eq $want }] "$name orientation [$inst getOrient], want $want"
    result [expr { [um [$box yMax]] >= [um [$die yMax]] - 2.0 }] "$name stands along the far edge"
    lappend pair_boxes($lane) [um [$box xMin]] [um [$box xMax]]
  } elseif { $master eq "fakeregfile_64x64" } {
    regexp $free_pattern $name -> bank
    set want [expr { $bank == 0 ? "MY" : "R0" }]
    result [expr { [$inst getOrient] eq $want }] "$name orientation [$inst getOrient], pins toward the centre"
  } elseif { $master eq "fakeregfile_128x64" } {
    set centre [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
    result [expr { abs($centre - [um [$die xMax]] / 2) <= $centre_tolerance }] [format "%s centre at x %.1f um" $name $centre]
  }
}
foreach other $macros {
  foreach inst $macros {
    if { $inst eq $other } break
    set a [$inst getBBox]
    set b [$other getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      result 0 "[plain_name $inst] overlaps [plain_name $other]"
    }
  }
}

# Keep-outs: no cell within the row cut around a macro, except in the clock pockets at the top of
# the pair channels, whose cells keep the pocket clearance from both macros
set pockets {}
foreach row [$block getRows] {
  if { [string match clock_pocket_* [$row getName]] } { lappend pockets [$row getBBox] }
}
result [expr { [llength $pockets] == 5 * $pocket_row_count }] "[llength $pockets] clock pocket rows, target [expr { 5 * $pocket_row_count }]"
proc in_pocket { box } {
  foreach row $::pockets {
    if { [$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax] && [$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax] } { return 1 }
  }
  return 0
}
set intruders 0
set pocket_cells 0
set halo_x_dbu [expr { round($halo_x * $dbu) - 1 }]
set halo_y_dbu [expr { round($halo_y * $dbu) - 1 }]
set clearance_dbu [expr { round($pocket_clearance * $dbu) - 1 }]
foreach inst $cells {
  set a [$inst getBBox]
  set keep_x $halo_x_dbu
  set keep_y $halo_y_dbu
  if { [in_pocket $a] } {
    incr pocket_cells
    set keep_x $clearance_dbu
    set keep_y -1
  }
  foreach macro $macros {
    set b [$macro getBBox]
    if { [$a xMin] < [$b xMax] + $keep_x && [$b xMin] - $keep_x < [$a xMax] && [$a yMin] < [$b yMax] + $keep_y && [$b yMin] - $keep_y < [$a yMax] } {
      if { $intruders < 5 } { puts "  [plain_name $inst] is inside the keep-out of [plain_name $macro]" }
      incr intruders
    }
  }
}
result [expr { $intruders == 0 }] "$intruders cells inside macro keep-outs, $pocket_cells cells in the clock pockets"

# Pins: signals on the spine edge on M5, each lane under its pair; supplies on M6
set wrong_side 0
set wrong_layer 0
set wrong_lane 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $type in {POWER GROUND} } { dict set supply_layers $layer 1; continue }
      if { $layer ne $target_pin_layer } { incr wrong_layer }
      if { [$box yMin] != [$die yMin] } { incr wrong_side }
      if { [regexp {^(in|out)_(data|desc)\[(\d+)\]$} [$bterm getName] -> direction kind bit] } {
        set lane [expr { $kind eq "desc" ? 4 : $bit / 128 }]
        set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        if { ![info exists pair_boxes($lane)] || $x < [tcl::mathfunc::min {*}$pair_boxes($lane)] || $x > [tcl::mathfunc::max {*}$pair_boxes($lane)] } {
          incr wrong_lane
        }
      }
    }
  }
}
result [expr { $wrong_side == 0 }] "$wrong_side signal pins off the spine (south) edge"
result [expr { $wrong_layer == 0 }] "$wrong_layer signal pins off $target_pin_layer"
result [expr { $wrong_lane == 0 }] "$wrong_lane data and descriptor pins outside the span of their pair"
result [expr { [dict keys $supply_layers] eq $target_supply_layer }] "supply pins on [dict keys $supply_layers], target $target_supply_layer"

# Scan chains, traced from scan_in to scan_out
proc clock_root { net } {
  global clock_roots
  if { [info exists clock_roots($net)] } { return $clock_roots($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if { $root eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } continue
      set inst [$iterm getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if { $input ne "NULL" && [$input getNet] ne "NULL" } { set root [clock_root [$input getNet]]; break }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}
proc next_on_chain { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if { ($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) || ($pin eq "A" && [string match scan_out_buffer* [[$iterm getInst] getName]]) } {
      lappend found $iterm
    }
  }
  return $found
}

set scanned 0
set lengths {}
for { set chain 0 } { $chain < $target_chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" } { result 0 "no port scan_in\[$chain\]"; continue }
  set net [$bterm getNet]
  set flops {}
  set latches 0
  set previous_root ""
  set crossings_ok 1
  set ended 0
  while { !$ended } {
    set next [next_on_chain $net]
    if { [llength $next] != 1 } { break }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    if { [string match DLL* $master] } {
      incr latches
      set net [[$inst findITerm Q] getNet]
      set previous_root "latch"
      continue
    }
    if { [string match scan_out_buffer* [$inst getName]] } {
      set ended [expr { [[$inst findITerm Y] getNet] eq [[$block findBTerm "scan_out\[$chain\]"] getNet] }]
      break
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if { $previous_root ni [list "" "latch" $root] } {
      set crossings_ok 0
      puts "  chain $chain passes from $previous_root to $root at [plain_name $inst]"
    }
    set previous_root $root
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths [llength $flops]
  incr scanned [llength $flops]
  result $ended "chain $chain runs from scan_in to scan_out through [llength $flops] flops and $latches lockup latches"
  result $crossings_ok "chain $chain changes clock only through a lockup latch"
  if { [llength $flops] > 0 } {
    set last [plain_name [lindex $flops end]]
    result [expr { ![string match $sync_first_stage_pattern $last] }] "chain $chain ends on $last, no synchronizer first stage"
  }
}
if { [llength $lengths] == $target_chains } {
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  result [expr { $spread <= 3 }] "chain lengths $lengths differ by $spread"
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } { incr scan_flops }
  if { [string match DFFHQN* $master] } { incr plain_flops }
}
result [expr { $scanned == $scan_flops }] "$scanned of $scan_flops scan flops on a chain"
result [expr { $plain_flops == 0 }] "$plain_flops plain flops left without scan"

close $report
if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
