# voq_slice parity ECO on the frozen routed database: new gates at the rectification points, placement
# of the new cells, repair at SS and FF, reroute of the touched nets

source flow/common/kit.tcl
source flow/common/slice.tcl
set corners $repair_corners
source flow/common/views.tcl
source flow/common/stage.tcl
set_thread_count $threads
read_db $::env(ECO_FROZEN_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/voq_slice_func.sdc
set_propagated_clock [all_clocks]

source $build/rectify.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports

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
    foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set routed_nets [net_signatures]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Nets of the patch: a net of the database, or one that the ECO adds
proc eco_net { target } {
  lassign $target kind name
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net ne "NULL" } { return $net }
  if { $kind eq "db" } { error "net $name is not in the database" }
  return [odb::dbNet_create $block $name]
}

proc connect_pins { inst pins } {
  foreach { pin target } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } { error "[$inst getName] has no pin $pin" }
    $iterm connect [eco_net $target]
  }
}

# New cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  connect_pins $inst $pins
  lappend added $inst
}

# New registers become the scan twin of their flop
set new_registers {}
foreach register $eco_registers {
  lassign $register name master pins leaves
  if { ![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> kind vt] } { error "$name is a $master, which has no scan twin" }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$vt] $name]
  connect_pins $inst $pins
  if { [[$inst findITerm QN] getNet] eq "NULL" } {
    [$inst findITerm QN] connect [odb::dbNet_create $block eco_scan_[llength $new_registers]]
  }
  lappend added $inst
  lappend new_registers [list $inst $leaves]
}
puts "eco: [llength $eco_cells] cells and [llength $eco_registers] registers added"

# Loads of the rectification points move to the new logic. An output port keeps its port buffer,
# whose input moves.
set cut_nets {}
foreach connection $eco_connections {
  lassign $connection owner pin target
  if { $owner eq "port" } {
    set net [[$block findBTerm $pin] getNet]
    set iterm ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] && [regexp {^(BUF|HB)} [[[$candidate getInst] getMaster] getName]] } {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if { $iterm eq "" } { error "output port $pin has no port buffer" }
  } else {
    set inst [$block findInst $owner]
    if { $inst eq "NULL" } { error "endpoint $owner is not in the database" }
    set iterm [$inst findITerm $pin]
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend cut_nets $old
    $iterm disconnect
  }
  $iterm connect [eco_net $target]
}

# Removed registers leave their scan chain, which closes over the gap
set removed_registers 0
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  foreach iterm [$scan_out getITerms] {
    if { [$iterm getInst] eq $inst } continue
    set follower [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" || [string match scan_* [$follower getName]] } {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } { lappend cut_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  incr removed_registers
}

# Gates left without loads go, back through their cones
proc net_has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } { return 1 }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return 1 }
  }
  return 0
}
set removed_cells {}
set work [lmap net $cut_nets { $net getName }]
while { [llength $work] > 0 } {
  set work [lassign $work name]
  set net [$block findNet $name]
  if { $net eq "NULL" || [net_has_loads $net] } continue
  set drivers [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  foreach inst_name $drivers {
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL)} [$master getName]] } continue
    set dead 1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [net_has_loads [$output getNet]] } { set dead 0 }
    }
    if { !$dead } continue
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } { lappend work [[$input getNet] getName] }
    }
    lappend removed_cells $inst_name
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } { odb::dbNet_destroy $net }
}
puts "eco: [llength $removed_cells] cells without loads and $removed_registers registers removed"

# First places: each new cell at the mean of the cells it connects to, new neighbours included
proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set position [dict create]
foreach inst $added { dict set position $inst {} }
for { set pass 0 } { $pass < 30 } { incr pass } {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40 } continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } continue
        if { [dict exists $position $neighbour] } {
          if { [dict get $position $neighbour] eq {} } continue
          lassign [dict get $position $neighbour] x y
        } else {
          lassign [centre $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } continue
    dict set position $inst [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
  }
}
foreach inst $added {
  if { [dict get $position $inst] eq {} } { error "[$inst getName] connects to nothing placed" }
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}

# Clock and scan enable of the new registers, from the nearest scan register on the same clock. A
# clock leaf takes at most two new registers, because the leaf buffers were sized for their own sinks
# and one that took eleven new flops raised the clock pin slew from 55 to 93 ps at SS.
proc distance { first second } {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  expr { abs($x1 - $x0) + abs($y1 - $y0) }
}
proc scan_register { inst routed_masters } {
  expr { [string match SDFH* [[$inst getMaster] getName]] && ![string match *sync* [$inst getName]]
    && [dict exists $routed_masters [$inst getName]] }
}
set leaf_additions [dict create]
foreach entry $new_registers {
  lassign $entry inst leaves
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    if { [dict exists $leaf_additions $leaf] && [dict get $leaf_additions $leaf] >= 2 } continue
    foreach iterm [[$block findNet $leaf] getITerms] {
      set other [$iterm getInst]
      if { ![scan_register $other $routed_masters] } continue
      set d [distance $inst $other]
      if { $d < $best_distance } {
        set best_distance $d
        set best $other
      }
    }
  }
  if { $best eq "" } { error "no scan flop on the clock of [$inst getName] to join" }
  set leaf [[$best findITerm CLK] getNet]
  dict incr leaf_additions [$leaf getName]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

# The new registers form one chain of their own in nearest-neighbour order, which goes into a frozen
# chain where it adds the least wire. The output that drives a scan input mostly has a functional
# path as well, and scan wires from frozen registers to new ones far away cost up to 60 ps at SS.
set chain {}
set rest [lmap entry $new_registers { lindex $entry 0 }]
set here [lindex $rest 0]
while { [llength $rest] > 0 } {
  set next ""
  set next_distance Inf
  foreach inst $rest {
    set d [distance $here $inst]
    if { $d < $next_distance } {
      set next_distance $d
      set next $inst
    }
  }
  lappend chain $next
  set rest [lsearch -all -inline -not -exact $rest $next]
  set here $next
}
if { [llength $chain] > 0 } {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set best ""
  set best_cost Inf
  foreach leaf [lindex $new_registers 0 1] {
    foreach iterm [[$block findNet $leaf] getITerms] {
      set other [$iterm getInst]
      if { ![scan_register $other $routed_masters] } continue
      set scan_in [[$other findITerm SI] getNet]
      if { $scan_in eq "NULL" } continue
      set previous ""
      foreach driver [$scan_in getITerms] {
        if { [$driver isOutputSignal] } { set previous [$driver getInst] }
      }
      if { $previous eq "" || ![scan_register $previous $routed_masters] } continue
      set cost [expr { [distance $previous $first] + [distance $last $other] - [distance $previous $other] }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $other
      }
    }
  }
  if { $best eq "" } { error "no scan chain on the clock of the new registers to join" }
  set scan_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  foreach inst $chain {
    [$inst findITerm SI] connect $scan_in
    set scan_in [[$inst findITerm QN] getNet]
  }
  [$best findITerm SI] connect $scan_in
  puts "eco: [llength $chain] new registers join the scan chain before [$best getName]"
}

# Chain report for the scan shift check: the frozen slice's, less the removed registers and with
# the new ones in the chain that they joined
set frozen_report [file join [file dirname $::env(ECO_FROZEN_DB)] reports scan_chains.txt]
set channel [open $frozen_report]
set frozen_lines [split [string trimright [read $channel]] "\n"]
close $channel
set joined ""
if { [llength $chain] > 0 } {
  foreach line $frozen_lines {
    set fields [split $line " "]
    if { [lindex $fields 2] eq [$best getName] } { set joined [lindex $fields 1] }
  }
  if { $joined eq "" } { error "[$best getName] is in no chain of $frozen_report" }
}
set lengths [dict create]
set members {}
# The names hold backslashes, so the lines are split on spaces and not read as Tcl lists.
foreach line $frozen_lines {
  lassign [split $line " "] - number word
  if { $word eq "length" } continue
  if { $word eq "lockup" || $word ni $eco_removed_registers } {
    lappend members $line
    if { $word ne "lockup" } { dict incr lengths $number }
  }
}
foreach inst $chain {
  lappend members "chain $joined [$inst getName]"
  dict incr lengths $joined
}
set channel [open $build/reports/scan_chains.txt w]
puts $channel [join $members "\n"]
dict for {number length} $lengths { puts $channel "chain $number length $length" }
close $channel

# Clock pins that move to another clock
foreach entry $eco_clock_pins {
  lassign $entry owner pin leaves
  set inst [$block findInst $owner]
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    set net [$block findNet $leaf]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set d [distance $inst [$iterm getInst]]
        if { $d < $best_distance } {
          set best_distance $d
          set best $net
        }
      }
    }
  }
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $best
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalize only the new and resized cells, with every other cell held. A patch of a few thousand cells
# is spread by the global placer first, because so many cells at the means of their neighbours pile up.
proc legalize_changed { routed_masters { spread 0 } } {
  global place_density
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" } continue
    if { ![dict exists $routed_masters $name] || [[$inst getMaster] getName] ne [dict get $routed_masters $name] } continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  if { $spread } { global_placement -skip_initial_place -density $place_density }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
}
legalize_changed $routed_masters [expr { [llength $added] > 1000 }]

# Repair on the new logic only: every cell that was routed before, and every net that the ECO left
# alone, is held, so that repair buffers and sizes only what the ECO added.
set touched_nets [dict create]
dict for { name signature } [net_signatures] {
  if { ![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $signature } { dict set touched_nets $name 1 }
}
set held_cells {}
set held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [dict exists $touched_nets [$net getName]] } continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
# Repair also moves cells off sagging rails, which dont_touch alone does not stop, so held cells are
# locked as well.
set locked_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $routed_masters [$inst getName]] } continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
puts "eco: [dict size $touched_nets] nets touched, [llength $held_cells] cells and [llength $held_nets] nets held for repair"

# Only slew and load are repaired here. Setup is judged and hold repaired on the extracted parasitics
# of the routed patch, since a repair on the placement estimate buffered the new nets for paths that
# the routed slice meets.
estimate_parasitics -placement
stage_summary eco_before_repair
repair_design
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach inst $locked_cells { $inst setPlacementStatus PLACED }
foreach net $held_nets { $net setDoNotTouch 0 }
legalize_changed $routed_masters
estimate_parasitics -placement
stage_summary eco_repair

# Wires of the touched nets go, and the router lays them again
set touched 0
set new_nets 0
dict for { name signature } [net_signatures] {
  if { [dict exists $routed_nets $name] && [dict get $routed_nets $name] eq $signature } continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr touched
  } else {
    incr new_nets
  }
}
puts "eco: wires of $touched nets removed, $new_nets new nets"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Antennas on the global routes, with bridges only as in the frozen flow
repair_antennas -jumper_only
check_antennas -report_file $build/reports/eco_antenna_global.txt

# Detailed route of the touched nets, with the router settings of the first route
source flow/slice/route_setup.tcl
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_layer \
  -output_drc $build/reports/eco_route_drc.rpt -verbose 1
remove_route_keep_outs

# Setup repair on the routed patch. As before routing, only the new cells and nets may be sized or
# buffered, and the nets that the repair changes are routed again. The timer keeps the placement
# estimate after extract_parasitics, so the repair works on the estimate and aims 30 ps above zero:
# the routed hold repair's extraction of the same database has read the worst setup path 15 to 75 ps
# lower. A repair on the extraction, read back from a parasitics file, ended 50 ps worse, because it
# could not improve the nets that it had changed.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
stage_summary eco_routed
set repaired_nets [net_signatures]
global_route -start_incremental
foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach inst $locked_cells { $inst setPlacementStatus LOCKED }
foreach net $held_nets { $net setDoNotTouch 1 }
repair_timing -setup -setup_margin 30
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach inst $locked_cells { $inst setPlacementStatus PLACED }
foreach net $held_nets { $net setDoNotTouch 0 }
legalize_changed $routed_masters
set rerouted 0
dict for { name signature } [net_signatures] {
  if { [dict exists $repaired_nets $name] && [dict get $repaired_nets $name] eq $signature } continue
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets changed by the routed setup repair"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_setup.rpt
source flow/slice/route_setup.tcl
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_layer \
  -output_drc $build/reports/eco_route_drc.rpt -verbose 1
remove_route_keep_outs
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
stage_summary eco_routed_repair

# Threshold swaps on the extracted patch
# The repair above works on the placement estimate, and the extraction reads the parity paths into
# the queue state up to 18 ps lower. A swap to another threshold keeps a cell's footprint and pins,
# so no wire changes and the extraction stays valid. The timer reads it back, and setup repair may
# then only swap thresholds, on any cell of a path under the margin, frozen cells too. Each frozen
# cell swapped counts as resized.
write_spef $build/reports/eco_routed_repair.spef
read_spef $build/reports/eco_routed_repair.spef
repair_timing -setup -setup_margin 20 -sequence vt_swap -match_cell_footprint
stage_summary eco_threshold_swap
check_antennas -report_file $build/reports/eco_antenna.txt

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/$::env(ECO_ROUTED).odb
write_def $build/$::env(ECO_ROUTED).def

set report [open $build/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco detailed route: $violations violations"
if { $violations > 0 } { error "the ECO route left $violations violations, see $build/reports/eco_route_drc.rpt" }
