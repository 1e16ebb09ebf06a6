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
# then balances as a sink together with the delay behind it. The buffer goes to the row nearest the
# pin, which for a payload macro is its pair's clock pocket, so the 25 fF pin hangs on a wire of a
# micron or two and the long wire up the channel carries only the buffer's input. With the macros
# hung straight on the tree their pins saw slews of 170 to 226 ps, and one buffer for both pins of a
# regfile reached 64 ps at SS.
proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
proc row_distance { x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr { max([$box xMin] - $x, 0, $x - [$box xMax]) }]
    set dy [expr { max([$box yMin] - $y, 0, $y - [$box yMax]) }]
    set distance [expr { $dx + $dy }]
    if { $best eq "" || $distance < $best } { set best $distance }
  }
  return $best
}
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# The pockets open for the buffers
set pocket_blockages {}
foreach row [$block getRows] {
  if { ![string match clock_pocket_* [$row getName]] } continue
  set row_box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] } {
      lappend pocket_blockages $blockage
    }
  }
}
if { [llength $pocket_blockages] == 0 } { error "no clock pocket blockages found" }
foreach blockage $pocket_blockages { odb::dbBlockage_destroy $blockage }

set macro_buffers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL" } continue
    if { [$iterm getNet] ne $clock_net } { error "[$inst getName] is clocked by [[$iterm getNet] getName], not by the clk port" }
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if { ![dict exists $macro_buffers $key] } {
      lassign [centre [$iterm getBBox]] x y
      if { [row_distance $x $y] > 10 * $dbu } { error "no row within 10 um of $key" }
      set index [dict size $macro_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] macro_clkbuf_$index]
      $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] / 2 }] $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block macro_clknet_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm Y] connect $net
      dict set macro_buffers $key $buffer
    }
    $iterm disconnect
    $iterm connect [[[dict get $macro_buffers $key] findITerm Y] getNet]
  }
}
detailed_placement
set_cts_config -skip_nets [lmap buffer [dict values $macro_buffers] { [[$buffer findITerm Y] getNet] getName }]
puts "cts: [dict size $macro_buffers] macro clock buffers"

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
