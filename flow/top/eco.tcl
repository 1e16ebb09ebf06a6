# Timing and slew ECO on the routed top, both modes at SS and FF

set ::clock_tree_built 1
source flow/top/load.tcl
load_libs
read_db $build/5_2_route.odb

# Modes
# Scan shift hops pass between the slices' and the spine's trees, which functional mode does not
# time for hold, so both modes are loaded and repaired together.
set_mode func
load_constraints
set_mode shift
read_sdc_strict constraints/voq_top_shift.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  define_scene shift_$corner -mode shift -liberty [concat [cell_libs $corner] $::env(SLICE_LIB_$corner)]
}
load_parasitics

set reports $build/reports
file mkdir $reports $build/eco

proc extract_routed {name} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco/$name.spef
  read_spef $build/eco/$name.spef
}

proc worst_slack {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return Inf }
  return [get_property [lindex $paths 0] slack]
}

proc report_modes {name} {
  global reports
  set lines {}
  foreach scene {SS FF shift_SS shift_FF} {
    lappend lines [format "%s %s  setup %.1f ps  hold %.1f ps" $name $scene \
      [worst_slack max $scene] [worst_slack min $scene]]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${name}_hold.rpt
  puts [join $lines "\n"]
  set channel [open $reports/${name}_summary.txt w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Setup repair on global routes resizes and adds clock buffers, and some come out too weak for the
# 60 ps that every tree pin must meet at SS. Every tree buffer whose net reaches 50 ps here takes
# the root cell instead, and the search runs again for the nets above, which the larger inputs load.
# The ring_clk port and delay buffers keep their cells, since their delay is what cts_repair set.
proc weak_clock_drivers {limit strong} {
  set block [ord::get_db_block]
  set nets [lmap port {clk ring_clk} { [$block findBTerm $port] getNet }]
  set visited [dict create]
  set weak {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set slew [get_property [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
      if {![regexp {^(BUF|INV|ICG|HB)} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
    if {$driver eq "" || $worst <= $limit || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    if {[[$driver getMaster] getName] ne $strong && ![$driver isDoNotTouch]} {
      lappend weak $driver
    } else {
      lappend ::slow_clock_nets $net
    }
  }
  return $weak
}

extract_routed eco_before
report_modes eco_before

# Nets and cells as routed
# A net counts as touched once its pins, or the place of a cell on it, differ from the routed state.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Every placed cell is held, and the routed state is kept to find the touched nets later
proc hold_routed_state {} {
  global routed_nets routed_masters
  set routed_nets [net_signatures]
  set routed_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
}

# Only new and resized cells are legalized, so that the rest of the routing stands. The touched nets
# lose their wires and are routed again.
proc legalize_and_reroute {name} {
  global routed_nets routed_masters reports build
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $routed_masters $inst_name] && [[$inst getMaster] getName] ne [dict get $routed_masters $inst_name]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst_name [dict keys $routed_masters] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  check_placement

  set touched 0
  dict for {net_name signature} [net_signatures] {
    if {[dict exists $routed_nets $net_name] && [dict get $routed_nets $net_name] eq $signature} continue
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  puts "$name: $touched nets touched"
  global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt

  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports/${name}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set channel [open $reports/${name}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "$name detailed route: $violations violations"
  if {$violations > 0} {
    write_db $build/5_3_eco_failed.odb
    error "the ECO route left $violations violations, see $reports/${name}_drc.rpt"
  }
  global_connect
}

set block [ord::get_db_block]
hold_routed_state

# Repair
global_route -start_incremental

set clock_drivers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set slow_clock_nets {}
  set weak [weak_clock_drivers 50.0 BUFx12f_ASAP7_75t_L]
  if {![llength $weak]} break
  foreach inst $weak { replace_cell [$inst getName] BUFx12f_ASAP7_75t_L }
  incr clock_drivers [llength $weak]
}
puts "eco: $clock_drivers clock tree buffers resized"

# Larger leaf buffers load the nets above them, so those are read once more after the last round.
set slow_clock_nets {}
weak_clock_drivers 50.0 BUFx12f_ASAP7_75t_L

# A net with several sinks that is still over 50 ps behind the root cell, or behind a buffer that
# keeps its cell, is split: its sinks, in order along the wider side of their box, go in even groups
# of at most four, each behind a root cell of its own at the group's centre. The ring_clk tree's wire buffers
# stand up to 70 um apart, and a 68 um wire to three root cells reached 64 ps at SS. One root cell
# for all ten leaf buffers of a clk net, 40 um across, still gave 65 ps. A net with one sink gains
# nothing from this.
set split_buffers 0
foreach net $slow_clock_nets {
  if {[llength [$net getITerms]] < 3} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x $y]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {int(ceil(double([llength $sinks]) / ceil([llength $sinks] / 4.0)))}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [lmap sink $group { lindex $sink 0 }]] \
      -location $location -buffer_name clock_split -net_name clock_split
    incr split_buffers
  }
}
puts "eco: [llength $slow_clock_nets] slow clock nets, $split_buffers root cells added at their sinks"

# scan_en and test_mode are freed from case analysis in shift mode for the electrical repair, as in
# the earlier stages. Setup comes before hold, so that hold repair keeps what setup won. Hold is
# repaired to 12 ps because flat timing reads hold on the top's port paths 6 to 11 ps worse than
# this session does: there the slices' own netlists and parasitics replace their views, and the
# port budgets count from the mean arrival over the slices' registers too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
repair_hold_slvt 12

legalize_and_reroute eco_first
extract_routed eco_first
report_modes eco_first

# Second round
# The new cells and routes move the parasitics of their neighbours, and in one build hold at FF
# went from +12 ps on the repair's own figures to -1.4 ps once the touched nets were routed. The
# repair therefore runs once more on the routed result, and only what it changes is routed again.
hold_routed_state
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold_slvt 12
legalize_and_reroute eco

global_connect
check_supplies
extract_routed eco
report_modes eco

save_stage 5_3_eco 1
