# voq_slice scan stitch by location: four balanced chains that start and end on clk flops

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/5_place.odb
read_sdc constraints/voq_slice_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { first second } {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  expr { abs($x1 - $x0) + abs($y1 - $y0) }
}

# Snake through columns 10 um wide, north in even columns and south in odd ones
proc snake { insts } {
  set column [expr { 10 * [[ord::get_db_block] getDefUnits] }]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set index [expr { $x / $column }]
    lappend keyed [list $index [expr { $index % 2 ? -$y : $y }] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Scan flops by clock domain
set ring_names {}
foreach cell [all_registers -clock ring_clk -cells] { dict set ring_names [string map {\\ {}} [get_full_name $cell]] 1 }
set clk_flops {}
set ring_flops {}
set domain {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  if { [dict exists $ring_names [string map {\\ {}} [$inst getName]]] } {
    lappend ring_flops $inst
    dict set domain $inst ring_clk
  } else {
    lappend clk_flops $inst
    dict set domain $inst clk
  }
}

# A synchronizer's second stage follows its first, so the first stage drives nothing else.
# The second stage has the same name with the register meta replaced by q.
proc plain_name { inst } { string map {\\ {}} [$inst getName] }
proc second_stage { first names } {
  if { ![regexp {^(.*\.)meta(\[\d+\])?} [plain_name $first] -> prefix index] } { error "[plain_name $first] is no first stage" }
  set stem "${prefix}q$index"
  set found {}
  foreach name [dict keys $names] {
    if { [string first $stem $name] == 0 && [string index $name [string length $stem]] in {"" $} } { lappend found $name }
  }
  if { [llength $found] != 1 } { error "synchronizer [plain_name $first] has [llength $found] second stages" }
  return [dict get $names [lindex $found 0]]
}
proc order_domain { flops } {
  global sync_first_stage_pattern
  set follows {}
  set names {}
  foreach inst $flops { dict set names [plain_name $inst] $inst }
  foreach inst $flops {
    if { [string match $sync_first_stage_pattern [plain_name $inst]] } {
      dict set follows $inst [second_stage $inst $names]
    }
  }
  set seconds [dict values $follows]
  set order {}
  foreach inst [snake [lmap inst $flops { if { $inst in $seconds } continue; set inst }]] {
    lappend order $inst
    if { [dict exists $follows $inst] } { lappend order [dict get $follows $inst] }
  }
  return [list $order $follows]
}
lassign [order_domain $clk_flops] clk_order clk_follows
lassign [order_domain $ring_flops] ring_order ring_follows
set follows [dict merge $clk_follows $ring_follows]

# The ring_clk flops go in as one run between two clk flops, at the point of the clk snake that
# adds the least wire. Chains are cut every $length flops, and the run keeps clear of every cut and
# of the flop before it, because a synchronizer there moves the cut on by one. Every chain then
# starts and ends on clk, so the top joins slice chains without a lockup latch.
set total [expr { [llength $clk_order] + [llength $ring_order] }]
set length [expr { ($total + $scan_chains - 1) / $scan_chains }]
set ring_count [llength $ring_order]
set best_cost Inf
set best_after -1
if { $ring_count == 0 } {
  set order $clk_order
} else {
  set ring_first [lindex $ring_order 0]
  set ring_last [lindex $ring_order end]
  for { set after 0 } { $after < [llength $clk_order] - 1 } { incr after } {
    set before [lindex $clk_order $after]
    if { [dict exists $clk_follows $before] } continue
    set clear 1
    for { set chain 1 } { $chain < $scan_chains } { incr chain } {
      set cut [expr { $chain * $length }]
      if { $cut >= $after && $cut <= $after + $ring_count + 1 } { set clear 0 }
    }
    if { !$clear } continue
    set next [lindex $clk_order [expr { $after + 1 }]]
    set cost [expr { [distance $before $ring_first] + [distance $ring_last $next] - [distance $before $next] }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best_after $after
    }
  }
  if { $best_after < 0 } { error "no place in the clk chains for $ring_count ring_clk flops" }
  set order [concat [lrange $clk_order 0 $best_after] $ring_order [lrange $clk_order [expr { $best_after + 1 }] end]]
}

# Cut into chains of equal length, never between the two stages of a synchronizer
set start 0
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set end [expr { $chain == $scan_chains - 1 ? [llength $order] - 1 : ($chain + 1) * $length - 1 }]
  if { [dict exists $follows [lindex $order $end]] } { incr end }
  set member($chain) [lrange $order $start $end]
  set start [expr { $end + 1 }]
  foreach end_flop [list [lindex $member($chain) 0] [lindex $member($chain) end]] {
    if { [dict get $domain $end_flop] ne "clk" } { error "chain $chain ends on [plain_name $end_flop], a [dict get $domain $end_flop] flop" }
  }
}

# Stitch
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}
proc add_cell { master name near } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[centre $near]
  $inst setPlacementStatus PLACED
  return $inst
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set latches 0
  foreach inst $member($chain) {
    if { $previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst] } {
      # Lockup latch on the launching flop's clock, open while that clock is low, so the
      # capturing domain takes the bit half a cycle late whatever the skew between the trees
      set latch [add_cell $lockup_master scan_lockup_${chain}_$latches $previous]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [output_net $latch Q]
      puts $report "chain $chain lockup [$latch getName] [dict get $domain $previous] to [dict get $domain $inst]"
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $report "chain $chain [$inst getName]"
    set previous $inst
  }

  # scan_out is tied low in the RTL. Whatever else hangs on its net moves to a net of its own, and a
  # driver left without loads goes.
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set iterms [$out getITerms]
  if { [llength $iterms] > 0 } {
    set kept [odb::dbNet_create $block scan_out_tie_$chain]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $kept
    }
    if { [llength [$kept getITerms]] == 1 } {
      set driver [[lindex [$kept getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $kept
    }
  }
  set buffer [add_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain $previous]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  puts $report "chain $chain length [llength $member($chain)]"
  puts "chain $chain: [llength $member($chain)] flops, $latches lockup latches"
}
close $report
if { $ring_count > 0 } {
  puts "ring_clk flops: $ring_count after [plain_name [lindex $clk_order $best_after]], [format %.1f [expr { $best_cost / double([$block getDefUnits]) }]] um of extra wire"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

write_db $build/6_scan_stitch.odb
write_def $build/6_scan_stitch.def
write_verilog $build/6_scan_stitch.v
