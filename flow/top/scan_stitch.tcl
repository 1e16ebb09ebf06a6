# Scan stitch: chain k runs through an eighth of the top's flops and then through slice k

source flow/top/load.tcl
open_stage 3_1_global

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# Clock domain of a clock pin: the port that its clock comes from, through buffers, inverters and
# clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set pin [[$input getMTerm] getName]
      if {$pin in {A CLK}} { set next $input }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# Clock domain at each end of a slice chain, from the slice's timing view
set slice_cell [lindex [get_lib_cells */voq_slice] 0]
set slice_domain [dict create]
foreach arcs [$slice_cell timing_arc_sets] {
  set from [[$arcs from] name]
  set to [[$arcs to] name]
  if {[string match scan_in* $to] && [$arcs role] eq "setup"} { dict set slice_domain $to $from }
  if {[string match scan_out* $to] && [$arcs role] eq "Reg Clk to Q"} { dict set slice_domain $to $from }
}

# The top's scan flops with place and domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} { error "no clock port found for [$inst getName]" }
  lappend flops [list [$inst getName] $x $y $domain]
}
set flop_count [llength $flops]

# Chain k takes the flops of column k mod 4, on the north side of the spine for k < 4 and on the
# south side otherwise, so that its flops lie next to slice k. Columns and sides are cut by count,
# not by distance, to keep the chains equally long.
set groups [dict create]
set by_x [lsort -integer -index 1 $flops]
for {set column 0} {$column < 4} {incr column} {
  set first [expr {$column * $flop_count / 4}]
  set last [expr {($column + 1) * $flop_count / 4 - 1}]
  set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
  set half [expr {[llength $by_y] / 2}]
  dict set groups [expr {$column + 4}] [lrange $by_y 0 [expr {$half - 1}]]
  dict set groups $column [lrange $by_y $half end]
}

# Nearest-neighbour order through a group, one clock domain after the other
proc order_flops {members x y} {
  set ordered {}
  foreach domain [lsort -unique [lmap member $members { lindex $member 3 }]] {
    set left [lsearch -all -inline -index 3 -exact $members $domain]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set member [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $member
      lassign $member - x y
    }
  }
  return $ordered
}

# Wiring
set lockup_cell [$db findMaster $lockup_master]
set lockups 0
set removed 0

proc loose_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

# Puts a lockup latch between two domains: it is transparent while the launching clock is low,
# so the next domain captures half a cycle later.
proc lockup {from_net clock_net name x y} {
  global block lockup_cell lockups
  set latch [odb::dbInst_create $block $lockup_cell $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $clock_net
  set out [loose_net ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr lockups
  return $out
}

# Removes a buffer, inverter or tie cell that drives nothing, and then whatever fed only it
proc sweep {net} {
  global removed
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
  }
  if {$loads} return
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|TIE|HB)} $master]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs { sweep $input }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# Cuts a pin from its net and sweeps what is left driving nothing
proc cut {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  sweep $net
}

set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [$block findInst u_slice$chain]
  if {$slice eq "NULL"} { error "no slice u_slice$chain for chain $chain" }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [$scan_in getFirstPinLocation] - start_x start_y
  set members [order_flops [dict get $groups $chain] $start_x $start_y]

  set from_net [$scan_in getNet]
  set from_domain ""
  set from_clock ""
  lassign [list $start_x $start_y] at_x at_y
  set lockup_names {}
  set loose_nets 0

  # Slice and port pins start from nothing, so no net of the netlist is reused by mistake.
  for {set part 0} {$part < 4} {incr part} {
    cut [$slice findITerm "scan_in\[$part\]"]
    cut [$slice findITerm "scan_out\[$part\]"]
  }
  # The port gets a net of its own, since the netlist may tie several scan outputs to one net.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  sweep $old_net
  set port_net [loose_net scan_chain_${chain}_out]
  $scan_out connect $port_net

  # Elements: the group's flops, then the slice's chains 0 to 3
  set elements {}
  foreach member $members {
    set inst [$block findInst [lindex $member 0]]
    lappend elements [list [$inst findITerm SI] [$inst findITerm QN] [lindex $member 3] [$inst findITerm CLK]]
  }
  for {set part 0} {$part < 4} {incr part} {
    set ends {}
    foreach pin [list "scan_in\[$part\]" "scan_out\[$part\]"] {
      set clock_pin [expr {[dict exists $slice_domain $pin] ? [dict get $slice_domain $pin] : "clk"}]
      set domain [expr {[dict exists $slice_domain $pin] ? [clock_source [$slice findITerm $clock_pin]] : "unknown"}]
      lappend ends $domain $clock_pin
    }
    lassign $ends entry_domain - exit_domain exit_clock
    lappend elements [list [$slice findITerm "scan_in\[$part\]"] [$slice findITerm "scan_out\[$part\]"] \
      $entry_domain [$slice findITerm $exit_clock] $exit_domain]
  }

  foreach element $elements {
    lassign $element in out domain clock exit_domain
    if {$exit_domain eq ""} { set exit_domain $domain }
    cut $in
    if {$from_domain ne "" && ($from_domain ne $domain || $domain eq "unknown")} {
      set name scan_lockup_${chain}_[llength $lockup_names]
      set from_net [lockup $from_net [$from_clock getNet] $name $at_x $at_y]
      lappend lockup_names $name
    }
    $in connect $from_net
    set out_net [$out getNet]
    if {$out_net eq "NULL"} {
      set out_net [loose_net scan_chain_${chain}_[incr loose_nets]]
      $out connect $out_net
    }
    set from_net $out_net
    set from_domain $exit_domain
    set from_clock $clock
    set pin_box [$out getBBox]
    set at_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set at_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }

  # The last slice chain drives the port.
  set last_out [lindex $elements end 1]
  set last_net [$last_out getNet]
  $last_out disconnect
  if {![llength [$last_net getITerms]] && ![llength [$last_net getBTerms]]} { odb::dbNet_destroy $last_net }
  $last_out connect $port_net

  lappend report [format "chain %d: %d top flops, 4 slice chains, %d lockup latches" $chain [llength $members] [llength $lockup_names]]
}
puts [join $report "\n"]
puts "scan stitch: $flop_count flops, $lockups lockup latches, $removed cells left without load removed"

global_connect
check_chains $chains

save_stage 3_2_stitch
