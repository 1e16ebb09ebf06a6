# Scan chains of the top reordered by clock leaf and placement behind the clock tree

set ::clock_tree_built 1
source flow/top/load.tcl
open_stage 4_1_cts

set block [ord::get_db_block]
set chains 8

# Clock drivers from a clock pin up to its port, through tree buffers, delay buffers and clock gates.
# The port comes first, so two pins share as much of the list as they share of the tree.
proc clock_path {iterm} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [linsert $path 0 [[lindex $ports 0] getName]] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getMTerm] getName] in {A CLK}} { set next $input }
    }
    if {$next eq ""} { error "clock path stops at [$inst getName]" }
    set iterm $next
  }
  error "clock path from [[$iterm getInst] getName] does not end"
}

# Flops and latches of a top chain in their present order, from the slice's last chain to the port
proc chain_members {chain} {
  set slice [[ord::get_db_block] findInst u_slice$chain]
  set net [[$slice findITerm "scan_out\[3\]"] getNet]
  set members {}
  while {1} {
    lassign [chain_step $net $chain] kind output
    if {$kind eq "end"} break
    if {$kind ni {flop latch}} { error "chain $chain meets $kind after the slice" }
    lappend members [list $kind [$output getInst]]
    set net [$output getNet]
  }
  return $members
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc point_distance {member x y} {
  lassign [lindex $member 2] member_x member_y
  expr {abs($member_x - $x) + abs($member_y - $y)}
}

# Nearest-neighbour order from a point
proc nearest_order {members x y} {
  set ordered {}
  while {[llength $members]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach member $members {
      set distance [point_distance $member $x $y]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend ordered $member
    lassign [lindex $member 2] x y
  }
  return $ordered
}

# Leaf order: the flops of one clock net run as one piece, so that a hop between them shares the
# whole tree down to the last buffer and its hold check gets the full credit for that. The nets
# follow each other nearest first, and the one nearest the exit is kept for the end, so that the
# chain still leaves where its port buffers stand.
proc leaf_order {members x y exit_x exit_y} {
  set leaves [dict create]
  foreach member $members {
    dict lappend leaves [lindex $member 1 end] $member
  }
  set left [dict values $leaves]

  set last {}
  if {[llength $left] > 1} {
    set best 0
    set best_distance Inf
    set index 0
    foreach group $left {
      foreach member $group {
        set distance [point_distance $member $exit_x $exit_y]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set last [lindex $left $best]
    set left [lreplace $left $best $best]
  }

  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach group $left {
      foreach member $group {
        set distance [point_distance $member $x $y]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set group [nearest_order [lindex $left $best] $x $y]
    set left [lreplace $left $best $best]
    lappend order {*}$group
    lassign [lindex $group end 2] x y
  }
  if {[llength $last]} { lappend order {*}[nearest_order $last $x $y] }
  return $order
}

proc member_distance {first second} {
  lassign [lindex $first 2] first_x first_y
  lassign [lindex $second 2] second_x second_y
  expr {abs($first_x - $second_x) + abs($first_y - $second_y)}
}

# Flops of the domain that the chain arrives in go in leaf order from the entry. Each other domain
# runs as one piece between two of them where it adds the least wire, so the chain leaves on the clock
# it came in on, as the stitch left it.
proc chain_order {members x y exit_x exit_y arrival} {
  set order [leaf_order [lsearch -all -inline -index 3 -exact $members $arrival] $x $y $exit_x $exit_y]
  foreach domain [lsort -unique [lmap member $members { lindex $member 3 }]] {
    if {$domain eq $arrival} continue
    set run [leaf_order [lsearch -all -inline -index 3 -exact $members $domain] $x $y $x $y]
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
    if {![llength $best]} { error "no place for the $domain flops in a chain of [llength $order] $arrival flops" }
    lassign $best index candidate
    set order [linsert $order [expr {$index + 1}] {*}$candidate]
  }
  return $order
}

# Hops whose two flops hang on different clock nets
proc leaf_changes {order} {
  set changes 0
  foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
    if {[lindex $first 1 end] ne [lindex $second 1 end]} { incr changes }
  }
  return $changes
}

set removed 0

# Removes a buffer that drives nothing, and then whatever fed only it
proc sweep {net} {
  global removed
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers $iterm
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    sweep $input
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# Input of the buffer on a chain's last net that leads to its scan_out port
proc port_load {net chain} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set nets {}
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
      set next_nets {}
      foreach next $nets {
        foreach bterm [$next getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} { return $iterm }
        }
        foreach load [$next getITerms] {
          if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} continue
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
          }
        }
      }
      set nets $next_nets
    }
  }
  error "no buffer on [$net getName] leads to scan_out\[$chain\]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

# Clock domain of the slice's chain end, from its timing view
set slice_cell [lindex [get_lib_cells */voq_slice] 0]
set slice_out_clock ""
foreach arcs [$slice_cell timing_arc_sets] {
  if {[[$arcs to] name] eq "scan_out\[3\]" && [$arcs role] eq "Reg Clk to Q"} { set slice_out_clock [[$arcs from] name] }
}
if {$slice_out_clock eq ""} { error "the slice view times scan_out\[3\] against no clock" }

# Chain exit buffers
set exit_master BUFx4_ASAP7_75t_R
set report {}
set lockups 0
set changes_before 0
set changes_after 0
set wire_before 0
set wire_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [$block findInst u_slice$chain]
  set slice_out [$slice findITerm "scan_out\[3\]"]
  set arrival [lindex [clock_path [$slice findITerm $slice_out_clock]] 0]
  set box [$slice_out getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Present order. The chain leaves by the first buffer towards its port, which stays where it is.
  set items [chain_members $chain]
  lassign [lindex $items end] kind inst
  set out_input [port_load [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet] $chain]
  set out_location [location [$out_input getInst]]
  set members {}
  set latches_before 0
  foreach item $items {
    lassign $item kind inst
    if {$kind eq "latch"} {
      incr latches_before
      continue
    }
    set path [clock_path [$inst findITerm CLK]]
    lappend members [list [$inst getName] $path [location $inst] [lindex $path 0]]
  }

  set order [chain_order $members {*}$entry {*}$out_location $arrival]

  set entry_member [list entry {} $entry $arrival]
  set exit_member [list exit {} $out_location $arrival]
  foreach {list total} {members wire_before order wire_after} {
    set hops [concat [list $entry_member] [set $list] [list $exit_member]]
    foreach first [lrange $hops 0 end-1] second [lrange $hops 1 end] {
      set $total [expr {[set $total] + [member_distance $first $second]}]
    }
  }
  incr changes_before [leaf_changes $members]
  incr changes_after [leaf_changes $order]

  # Old scan inputs and latches off the chain. Nets go by name, because a sweep may take out a net
  # that is still on the list.
  set loose_nets {}
  foreach item $items {
    lassign $item kind inst
    if {$kind ne "flop"} continue
    set scan_in [$inst findITerm SI]
    lappend loose_nets [[$scan_in getNet] getName]
    $scan_in disconnect
  }
  foreach item $items {
    lassign $item kind inst
    if {$kind ne "latch"} continue
    lappend loose_nets [[[$inst findITerm D] getNet] getName] [[[$inst findITerm Q] getNet] getName]
    odb::dbInst_destroy $inst
  }
  # The chain's way out to its port is rebuilt behind a buffer of its own at the same place, because
  # repair may have hung functional loads behind the buffers that lead there. Moving those buffers
  # to the new last flop sent the wrong flop to four slice inputs and an output port.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  lappend loose_nets [[$out_port getNet] getName]
  $out_port disconnect
  set out_net [new_net scan_exit_$chain]
  $out_port connect $out_net
  foreach name [lsort -unique $loose_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { sweep $net }
  }

  # New order, with a lockup latch on the launching clock wherever the domain changes
  set from_net [$slice_out getNet]
  set from_domain $arrival
  set from_clock [$slice findITerm $slice_out_clock]
  set location $entry
  set latches 0
  foreach member $order {
    lassign $member name path - domain
    set inst [$block findInst $name]
    if {$domain ne $from_domain} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_${chain}_$latches]
      $latch setLocation {*}$location
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $from_net
      [$latch findITerm CLK] connect [$from_clock getNet]
      set from_net [new_net scan_lockup_${chain}_${latches}_q]
      [$latch findITerm Q] connect $from_net
      incr latches
      incr lockups
    }
    [$inst findITerm SI] connect $from_net
    set from_net [[$inst findITerm QN] getNet]
    set from_domain $domain
    set from_clock [$inst findITerm CLK]
    set location [location $inst]
  }
  if {$from_domain ne $arrival} { error "chain $chain ends on $from_domain" }
  if {$latches != $latches_before} { error "chain $chain had $latches_before lockup latches and now has $latches" }
  set exit_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $exit_master] scan_exit_buffer_$chain]
  $exit_buffer setLocation {*}$out_location
  $exit_buffer setPlacementStatus PLACED
  [$exit_buffer findITerm A] connect $from_net
  [$exit_buffer findITerm Y] connect $out_net
  set planned($chain) [lmap member $order { lindex $member 0 }]

  lappend report [format "chain %d: %d top flops, 4 slice chains of %s, %d lockup latches" \
    $chain [llength $order] [$slice getName] $latches]
}
puts [join $report "\n"]
puts [format "scan reorder: hops between clock nets %d before, %d after; chain wire %.0f um before, %.0f um after" \
  $changes_before $changes_after [ord::dbu_to_microns $wire_before] [ord::dbu_to_microns $wire_after]]
puts "scan reorder: $lockups lockup latches, $removed buffers left without load removed"

global_connect
check_chains $chains

# Chain report, walked from the netlist in the new order, with the lines that the scan shift check reads
set chain_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set names {}
  foreach item [chain_members $chain] {
    lassign $item kind inst
    if {$kind eq "flop"} { lappend names [$inst getName] }
  }
  if {$names ne $planned($chain)} { error "chain $chain is not wired in the order planned for it" }
  foreach name $names { lappend chain_lines "chain $chain $name" }
}
set channel [open $build/reports/scan_chains.txt w]
puts $channel [join $chain_lines "\n"]
puts $channel [join $report "\n"]
close $channel

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
report_stage scan_reorder

save_stage 4_1_reorder 1
