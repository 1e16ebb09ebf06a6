# Port buffers, electrical and setup repair, legal placement

source flow/top/load.tcl
open_stage 3_2_stitch

# Port buffers
buffer_ports -inputs -outputs

# buffer_ports passes by an input whose loads include a dont_touch cell (ring_rst_n reaches the
# bypass AO22 of its reset synchronizer), so such inputs get their buffer here. Every input's buffer
# is dont_touch, because later repairs would otherwise take it out again, as setup repair did with
# the one on out_ready.
set block [ord::get_db_block]
set clock_ports [lmap port [get_ports [lmap clock [all_clocks] { get_property $clock sources }]] { get_full_name $port }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port]
  set_dont_touch $buffer
  puts "port buffer on [$bterm getName]: [get_full_name $buffer]"
}

# Repair
# Repeaters here are BUFx4 or larger. Repeaters of BUFx2 and BUFx3 at 50 to 100 um apart leave edges
# over the 71 ps that the router's repair behind the global route allows on nets among the slices,
# and that repair then splits almost every such segment once more.
set_dont_use {BUFx2_* BUFx3_*}

# scan_en and test_mode reach every scan flop and clock gate. Under case analysis the timer gives
# their nets no real slew, so repair_design sees them only while they are free. The 10% slew margin
# covers the routes, which left the scan_en tree up to 15% over the limit at SS.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0

# Legal placement
detailed_placement
check_placement
global_connect
check_supplies

save_stage 3_3_place
write_def $build/3_3_place.def
write_verilog $build/3_3_place.v
