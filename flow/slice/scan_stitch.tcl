# voq_slice scan stitch by location: four balanced chains, ring_clk flops first on the last chain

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
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  if { [dict exists $ring_names [string map {\\ {}} [$inst getName]]] } { lappend ring_flops $inst } else { lappend clk_flops $inst }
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

# Cut into chains of equal length, never between the two stages of a synchronizer
set total [expr { [llength $clk_order] + [llength $ring_order] }]
set length [expr { ($total + $scan_chains - 1) / $scan_chains }]
set start 0
for { set chain 0 } { $chain < $scan_chains - 1 } { incr chain } {
  set end [expr { $start + $length - 1 }]
  if { [dict exists $clk_follows [lindex $clk_order $end]] } { incr end }
  set member($chain) [lrange $clk_order $start $end]
  set start [expr { $end + 1 }]
}
set last [expr { $scan_chains - 1 }]
set member($last) [concat $ring_order [lrange $clk_order $start end]]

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
  foreach inst $member($chain) {
    if { $previous ne "" && [lsearch -exact $ring_order $previous] >= 0 && [lsearch -exact $ring_order $inst] < 0 } {
      # Lockup latch, open while ring_clk is low, where the chain passes from ring_clk to clk
      set latch [add_cell $lockup_master scan_lockup_$chain $previous]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [output_net $latch Q]
      puts $report "chain $chain lockup [$latch getName]"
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
}
close $report

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

write_db $build/6_scan_stitch.odb
write_def $build/6_scan_stitch.def
write_verilog $build/6_scan_stitch.v
