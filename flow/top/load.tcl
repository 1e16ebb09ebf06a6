# Views, constraints and parasitics for every top stage

source flow/common/kit.tcl

set build $::env(TOP_BUILD)
file mkdir $build/reports
set_thread_count $::env(TOP_THREADS)

# The router's own options (clock tree, hold repair) come in by name from the tool layer.
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

proc load_lefs {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $::env(SLICE_LEF)
}

# Stages behind the clock tree also load the fast corner, so that hold is repaired where it binds.
proc load_libs {} {
  global dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    define_corners SS FF
    foreach corner {SS FF} {
      foreach lib [cell_libs $corner] { read_liberty -corner $corner $lib }
      read_liberty -corner $corner $::env(SLICE_LIB_$corner)
    }
  } else {
    foreach lib [cell_libs SS] { read_liberty $lib }
    read_liberty $::env(SLICE_LIB_SS)
  }
  set_dont_use $dont_use
}

# Hold repair with SLVT buffers only. Their delay grows least from FF, where hold binds, to SS, where
# setup pays for the same cells. On the fault sideband's port paths, whose clock edges get no common
# path credit, RVT hold buffers took about 100 ps at SS and left setup at -6 ps.
proc repair_hold_slvt {margin} {
  global dont_use
  set slower {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
  set_dont_use $slower
  repair_hold $margin
  unset_dont_use $slower
  set_dont_use $dont_use
}

# A query in the SDC that finds nothing stops the stage, as sign-off would fail it later. The SDC reader
# runs each line at level 0, so only queries made straight from the file are held to this.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {[info level] == 1 && [llength $found] == 0 && "-quiet" ni $args} {
        error "SDC query finds nothing: COMMAND $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $queries {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} { error $message }
}

# Functional constraints as signed off. Shift paths keep their hold checks with scan_en held at 0,
# because the scan flops' SI arcs carry no condition on SE.
# Behind the clock tree a stage sets ::clock_tree_built to 1 first, so that the port budgets count from
# the mean arrival at the registers and the clocks are propagated.
proc load_constraints {} {
  read_sdc_strict constraints/voq_top_func.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc load_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops drop analysis on the top grid.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Legal slice placement: fixed, inside the die, on the manufacturing grid, pins on the top's tracks,
# north row R0 and south row MX, no overlap and channels of at most 12 um
proc check_slices {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set die [$block getDieArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    regexp {([0-7])$} $name -> index
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} { lappend faults "$name stands [$inst getOrient], not $wanted" }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set tracks [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set on [expr {$centre in [$tracks getGridX]}]
        } else {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set on [expr {$centre in [$tracks getGridY]}]
        }
        if {!$on} { lappend faults "$name/[$mterm getName] is off the [$layer getName] tracks" }
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach first $boxes {
    lassign $first name ax0 ay0 ax1 ay1
    foreach second $boxes {
      lassign $second other bx0 by0 bx1 by1
      if {$name eq $other} continue
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { lappend faults "$name overlaps $other" }
      set gap [expr {$bx0 - $ax1}]
      if {$ay0 == $by0 && $gap >= 0 && $gap > [ord::microns_to_dbu 12.0]} {
        set between 1
        foreach third $boxes {
          lassign $third - cx0 cy0
          if {$cy0 == $ay0 && $cx0 >= $ax1 && $cx0 < $bx0} { set between 0 }
        }
        if {$between} { lappend faults "channel between $name and $other is [ord::dbu_to_microns $gap] um" }
      }
    }
  }
  set faults [lsort -unique $faults]
  if {[llength $faults]} {
    error "illegal slice placement, [llength $faults] faults:\n  [join [lrange $faults 0 19] "\n  "]"
  }
  puts "slices: [llength $boxes] placed legally"
}

# Every supply pin on its net, and each net in one piece
proc check_supplies {args} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$loose < 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        incr loose
      }
    }
  }
  if {$loose} { error "$loose supply pins are not on a supply net of their kind" }
  foreach net {VDD VSS} { check_power_grid -net $net {*}$args }
}

# Walks each chain from scan_in[k] to scan_out[k], through any buffers that repair put on the way:
# every scan flop of the top lies on exactly one chain, chain k passes the four chains of slice k,
# and the chain lengths differ by at most one flop.
proc chain_step {net chain} {
  set nets [list $net]
  set found {}
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list end {}] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop [$inst findITerm QN]]
        } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
          lappend found [list latch [$inst findITerm Q]]
        } elseif {[regexp {^scan_in\[([0-9])\]$} $pin -> part] && [[$inst getMaster] isBlock]} {
          if {[$inst getName] ne "u_slice$chain"} { error "chain $chain enters [$inst getName]" }
          lappend found [list slice$part [$inst findITerm "scan_out\[$part\]"]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
          }
        }
      }
    }
    if {[llength $found]} break
    set nets $next_nets
  }
  if {[llength $found] != 1} { error "chain $chain forks or stops after net [$net getName]: [llength $found] ways on" }
  return [lindex $found 0]
}

proc check_chains {chains} {
  set block [ord::get_db_block]
  set seen [dict create]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set slice_parts {}
    for {set steps 0} {1} {incr steps} {
      if {$steps > 100000} { error "chain $chain does not end" }
      lassign [chain_step $net $chain] kind output
      if {$kind eq "end"} break
      if {$kind eq "flop"} {
        set name [[$output getInst] getName]
        if {[dict exists $seen $name]} { error "$name lies on chains [dict get $seen $name] and $chain" }
        dict set seen $name $chain
        incr flops
      }
      if {[string match slice* $kind]} { lappend slice_parts [string range $kind 5 end] }
      set net [$output getNet]
      if {$net eq "NULL"} { error "chain $chain ends open after [[$output getInst] getName]" }
    }
    if {[lsort $slice_parts] ne {0 1 2 3}} { error "chain $chain passes slice chains {$slice_parts}" }
    lappend lengths $flops
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
  }
  if {[dict size $seen] != $total} { error "[expr {$total - [dict size $seen]}] scan flops lie on no chain" }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chain lengths differ: $lengths"
  }
  puts "chains: $chains, top flops per chain $lengths"
}

# Endpoints that no check constrains stop the stage. A pin that only a set_max_delay bounds (the
# slices' reset pins, whose hold is cut on purpose) has a setup slack and is accepted, as sign-off
# accepts it.
proc check_unconstrained {file} {
  check_setup -verbose -unconstrained_endpoints > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set open {}
  set bounded {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set object [get_ports -quiet $name]
    if {![llength $object]} { set object [get_pins $name] }
    set slack [get_property $object slack_max]
    if {$slack eq "" || abs($slack) > 1e6} { lappend open $name } else { lappend bounded $name }
  }
  set channel [open $file a]
  puts $channel "bounded by set_max_delay only: [llength $bounded]"
  puts $channel "unconstrained: [llength $open]"
  close $channel
  if {[llength $open]} { error "[llength $open] unconstrained endpoints, see $file" }
}

proc open_stage {name} {
  global build
  load_libs
  read_db $build/$name.odb
  load_constraints
  load_parasitics
}

proc save_stage {name {def 0}} {
  global build
  write_db $build/$name.odb
  if {$def} { write_def $build/$name.def }
}

# Setup and hold of a stage, its worst paths and a one-line summary
proc report_stage {name} {
  global build
  set reports $build/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
  set summary [format "stage %s  wns %.1f ps  tns %.1f ps  hold %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $summary
  set channel [open $reports/${name}_summary.txt w]
  puts $channel $summary
  close $channel
}
