# Clock tree slew ECO on the routed top, both modes at SS and FF

set ::clock_tree_built 1
source flow/top/load.tcl
load_libs
read_db $build/5_2_route.odb

# Both modes, as in the timing ECO, so that the reports compare
set_mode func
load_constraints
set_mode shift
read_sdc_strict constraints/voq_top_shift.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  define_scene shift_$corner -mode shift -liberty [concat [cell_libs $corner] $::env(SLICE_LIB_$corner)]
}
load_parasitics
source flow/top/routed.tcl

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

extract_routed clock_before
report_modes clock_before

# The tree is mended on its own, ahead of the timing ECO, so that the port budgets there count
# from the mean arrival of the final tree, as sign-off's do. Read before these edits, the reference
# register was 13 ps off at FF and hid a hold miss on two ingress bits.
hold_routed_state
global_route -start_incremental

set clock_drivers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set slow_clock_nets {}
  set weak [weak_clock_drivers 50.0 BUFx12f_ASAP7_75t_L]
  if {![llength $weak]} break
  foreach inst $weak { replace_cell [$inst getName] BUFx12f_ASAP7_75t_L }
  incr clock_drivers [llength $weak]
}
puts "clock: $clock_drivers clock tree buffers resized"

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
puts "clock: [llength $slow_clock_nets] slow clock nets, $split_buffers root cells added at their sinks"

legalize_and_reroute clock
global_connect
check_supplies
extract_routed clock
report_modes clock

save_stage 5_3_clock 1
