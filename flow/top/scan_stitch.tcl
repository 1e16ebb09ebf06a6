# Scan stitch: chain k runs through the four chains of slice k as the RTL joins them, then through an
# eighth of the top's flops to scan_out[k]

source flow/top/load.tcl
open_stage 3_1_global

set block [ord::get_db_block]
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

# Clock pin behind each scan pin of the slice, from its timing view
set slice_cell [lindex [get_lib_cells */voq_slice] 0]
set slice_clock_pin [dict create]
foreach arcs [$slice_cell timing_arc_sets] {
  set from [[$arcs from] name]
  set to [[$arcs to] name]
  if {[string match scan_in* $to] && [$arcs role] eq "setup"} { dict set slice_clock_pin $to $from }
  if {[string match scan_out* $to] && [$arcs role] eq "Reg Clk to Q"} { dict set slice_clock_pin $to $from }
}
proc slice_pin_domain {slice pin} {
  global slice_clock_pin
  if {![dict exists $slice_clock_pin $pin]} { error "the slice view times $pin against no clock" }
  set domain [clock_source [$slice findITerm [dict get $slice_clock_pin $pin]]]
  if {$domain eq ""} { error "no clock port found for [$slice getName]/$pin" }
  return $domain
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

# Nearest-neighbour order from a point
proc nearest_order {members x y} {
  set ordered {}
  set left $members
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
  return $ordered
}

proc member_distance {first second} {
  expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}
}

# The group's flops of the domain that the chain arrives in run in nearest-neighbour order from its
# entry. The flops of each other domain go in as one run between two of them, where the run adds the
# least wire, so the chain leaves on the clock it came in on, which also times the scan_out ports.
proc order_flops {members x y arrival} {
  set order [nearest_order [lsearch -all -inline -index 3 -exact $members $arrival] $x $y]
  foreach domain [lsort -unique [lmap member $members { lindex $member 3 }]] {
    if {$domain eq $arrival} continue
    set run [nearest_order [lsearch -all -inline -index 3 -exact $members $domain] $x $y]
    set best_cost Inf
    set best {}
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set before [lindex $order $index]
      set after [lindex $order [expr {$index + 1}]]
      if {[lindex $before 3] ne $arrival || [lindex $after 3] ne $arrival} continue
      foreach candidate [list $run [lreverse $run]] {
        set cost [expr {[member_distance $before [lindex $candidate 0]] + [member_distance [lindex $candidate end] $after]
          - [member_distance $before $after]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $candidate]
        }
      }
    }
    if {[llength $best]} {
      lassign $best index candidate
      set order [linsert $order [expr {$index + 1}] {*}$candidate]
    } else {
      lappend order {*}$run
    }
  }
  return $order
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Block input pins that a net reaches, through the buffers that placement may have put on it
proc block_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# The slice of chain k is the one whose scan_in[0] port scan_in[k] reaches. Its four chains must
# already be joined in series there, and each join must stay in one clock domain.
proc chain_slice {chain} {
  set port_net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  if {$port_net eq "NULL"} { error "port scan_in\[$chain\] drives nothing" }
  set found [lmap iterm [block_loads $port_net] {
    if {[[$iterm getMTerm] getName] ne "scan_in\[0\]"} continue
    $iterm getInst
  }]
  if {[llength $found] != 1} { error "port scan_in\[$chain\] reaches scan_in\[0\] of [llength $found] slices" }
  set slice [lindex $found 0]
  for {set part 0} {$part < 3} {incr part} {
    set out "scan_out\[$part\]"
    set in [$slice findITerm "scan_in\[[expr {$part + 1}]\]"]
    set net [[$slice findITerm $out] getNet]
    if {$net eq "NULL" || [block_loads $net] ne [list $in]} {
      error "[$slice getName]/$out does not drive [$slice getName]/[[$in getMTerm] getName] alone"
    }
    if {[slice_pin_domain $slice $out] ne [slice_pin_domain $slice [[$in getMTerm] getName]]} {
      error "[$slice getName] passes from one clock domain to another at [[$in getMTerm] getName]"
    }
  }
  return $slice
}

set lockups 0
set removed 0

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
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

set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [chain_slice $chain]

  # The chain goes on from the slice's last chain, whose output the RTL leaves open.
  set exit [$slice findITerm "scan_out\[3\]"]
  set from_net [output_net $exit scan_chain_${chain}_slice_out]
  if {[llength [$from_net getITerms]] > 1 || [llength [$from_net getBTerms]]} {
    error "[$slice getName]/scan_out\[3\] drives more than the chain"
  }
  set from_domain [slice_pin_domain $slice "scan_out\[3\]"]
  set from_clock [$slice findITerm [dict get $slice_clock_pin "scan_out\[3\]"]]
  set location [pin_centre $exit]
  set members [order_flops [dict get $groups $chain] {*}$location $from_domain]

  set latches 0
  set loose_nets 0
  foreach member $members {
    lassign $member name - - domain
    set inst [$block findInst $name]
    if {$domain ne $from_domain} {
      # Lockup latch on the launching clock, open while that clock is low, so the capturing domain
      # takes the bit half a cycle late whatever the skew between the trees
      set latch [add_cell $lockup_master scan_lockup_${chain}_$latches $location]
      [$latch findITerm D] connect $from_net
      [$latch findITerm CLK] connect [$from_clock getNet]
      set from_net [new_net scan_lockup_${chain}_${latches}_q]
      [$latch findITerm Q] connect $from_net
      incr latches
      incr lockups
    }
    [$inst findITerm SI] connect $from_net
    set from_net [output_net [$inst findITerm QN] scan_chain_${chain}_[incr loose_nets]]
    set from_domain $domain
    set from_clock [$inst findITerm CLK]
    set location [$inst getLocation]
  }

  # scan_out[k] is tied low in the netlist. The port leaves the tie, which goes if nothing else
  # uses it, and a buffer of its own drives it from the chain's end.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  sweep $old_net
  set port_net [new_net scan_chain_${chain}_out]
  $scan_out connect $port_net
  set buffer [add_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain $location]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $port_net

  lappend report [format "chain %d: %d top flops, 4 slice chains of %s, %d lockup latches" \
    $chain [llength $members] [$slice getName] $latches]
}
puts [join $report "\n"]
puts "scan stitch: $flop_count flops, $lockups lockup latches, $removed cells left without load removed"

global_connect
check_chains $chains

save_stage 3_2_stitch
