# voq_slice clock trees for clk and ring_clk, then setup and hold repair at SS and FF

source flow/common/kit.tcl
source flow/common/slice.tcl
set corners $repair_corners
source flow/common/views.tcl
source flow/common/stage.tcl
set_thread_count $threads
read_db $build/6_scan_stitch.odb
read_sdc constraints/voq_slice_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]

# Macro clock buffers
# Each macro clock pin gets a clock buffer of its own (a regfile has two), which the tree builder
# then balances as a sink together with the delay behind it. A regfile's buffer stands at its pin.
# A payload macro's clock pin is 42 or 84 um above the rows in front of the macro, so its sink
# buffer stands at the macro's foot and drives the wire up the channel to a second buffer in the
# clock pocket beside the pin, which drives the 25 fF pin over a micron of wire. A pin hung straight
# on the tree would see 170 to 226 ps of slew, one buffer for both pins of a regfile about 64 ps at
# SS, and one buffer at the foot driving the pin up the channel about 126 ps.
proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
proc row_distance { x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    if { [string match clock_pocket_* [$row getName]] } continue
    set box [$row getBBox]
    set dx [expr { max([$box xMin] - $x, 0, $x - [$box xMax]) }]
    set dy [expr { max([$box yMin] - $y, 0, $y - [$box yMax]) }]
    set distance [expr { $dx + $dy }]
    if { $best eq "" || $distance < $best } { set best $distance }
  }
  return $best
}
proc pocket_row { x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    if { ![string match clock_pocket_* [$row getName]] } continue
    set box [$row getBBox]
    set dx [expr { max([$box xMin] - $x, 0, $x - [$box xMax]) }]
    set dy [expr { max([$box yMin] - $y, 0, $y - [$box yMax]) }]
    set distance [expr { $dx + $dy }]
    if { $best eq "" || $distance < [lindex $best 1] } { set best [list $row $distance] }
  }
  return $best
}
proc clock_buffer { name x y input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  return $buffer
}
proc output_net { buffer name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]
set buffer_width [[[ord::get_db] findMaster $clock_root_buffer] getWidth]
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set macro_buffers {}
set pin_buffers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL" } continue
    if { [$iterm getNet] ne $clock_net } { error "[$inst getName] is clocked by [[$iterm getNet] getName], not by the clk port" }
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    set index [dict size $macro_buffers]
    lassign [centre [$iterm getBBox]] x y
    if { [row_distance $x $y] <= 10 * $dbu } {
      set buffer [clock_buffer macro_clkbuf_$index [expr { $x - $buffer_width / 2 }] $y $clock_net]
      set net [output_net $buffer macro_clknet_$index]
    } else {
      # Pin buffer in the pocket row nearest the pin, on the pin's side after the row's end tap
      lassign [pocket_row $x $y] row distance
      if { $row eq "" || $distance > 2 * $dbu } { error "no clock pocket row beside $key" }
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      if { $x < ([$row_box xMin] + [$row_box xMax]) / 2 } {
        set pin_x [expr { [$row_box xMin] + ($tap_width + $site - 1) / $site * $site }]
      } else {
        set pin_x [expr { [$row_box xMax] - ($tap_width + $buffer_width + $site - 1) / $site * $site }]
      }
      set buffer [clock_buffer macro_clkbuf_$index [expr { $x - $buffer_width / 2 }] [expr { [[$inst getBBox] yMin] - 3 * $dbu }] $clock_net]
      set net [output_net $buffer macro_clknet_$index]
      set pin_buffer [clock_buffer macro_pinbuf_$index $pin_x [$row_box yMin] $net]
      $pin_buffer setOrient [$row getOrient]
      $pin_buffer setLocation $pin_x [$row_box yMin]
      $pin_buffer setPlacementStatus FIRM
      lappend pin_buffers $pin_buffer
      set net [output_net $pin_buffer macro_clknet_${index}_pin]
    }
    dict set macro_buffers $key $buffer
    $iterm disconnect
    $iterm connect $net
  }
}

# The pockets stay closed to every other cell
# Each row with a pin buffer gets its blockages again, between its taps and its pin buffers.
set pocket_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $tap_master || [string match macro_pinbuf_* [$inst getName]] } {
    lappend pocket_cells [$inst getBBox]
  }
}
foreach pin_buffer $pin_buffers {
  set box [$pin_buffer getBBox]
  foreach blockage [$block getBlockages] {
    set gap [$blockage getBBox]
    if { [$gap yMin] == [$box yMin] && [$gap xMin] < [$box xMax] && [$box xMin] < [$gap xMax] } {
      set low [$gap xMin]
      set high [$gap xMax]
      set y_low [$gap yMin]
      set y_high [$gap yMax]
      odb::dbBlockage_destroy $blockage
      set x $low
      set taken {}
      foreach cell $pocket_cells {
        if { [$cell yMin] != $y_low || [$cell xMax] <= $low || [$cell xMin] >= $high } continue
        lappend taken [list [$cell xMin] [$cell xMax]]
      }
      foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
        lassign $span from to
        if { $from > $x } { odb::dbBlockage_create $block $x $y_low $from $y_high }
        set x [expr { max($x, $to) }]
      }
      break
    }
  }
}
set_dont_touch [get_cells [lmap buffer $pin_buffers { $buffer getName }]]
detailed_placement
set macro_nets {}
foreach net [$block getNets] {
  if { [string match macro_clknet_* [$net getName]] } { lappend macro_nets [$net getName] }
}
set_cts_config -skip_nets $macro_nets
puts "cts: [dict size $macro_buffers] macro clock buffers, [llength $pin_buffers] of them with a pin buffer in a clock pocket"

build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew

# Buffer tree of scan_en
set nets [list [[$block findBTerm scan_en] getNet]]
set largest 0
set buffers 0
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set largest [expr { max($largest, [llength [$net getITerms]]) }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "cts: scan_en tree of $buffers buffers, largest fanout $largest"

# Port budgets follow the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/voq_slice_func.sdc
estimate_parasitics -placement
stage_summary cts_built

# A buffer at every port, so that no port drives or is driven by logic that the slice also uses
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
stage_summary cts

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/7_cts.odb
write_def $build/7_cts.def
