# Holds the routed slice and top to the specification's utilization, channel, SLVT and layer targets

source flow/common/kit.tcl
source flow/common/slice.tcl

set slice_def $::env(CHECK_SLICE_DEF)
set slice_start_def $::env(CHECK_SLICE_START_DEF)
set top_def $::env(CHECK_TOP_DEF)
set slice_lef $::env(CHECK_SLICE_LEF)
set report_file $::env(CHECK_REPORT)

# Targets
set target_start_utilization 0.56
set start_tolerance 0.01
# Scan flops, taps and repair may add ten points to the starting utilization.
set max_routed_utilization 0.66
set max_channel 12.0
set max_slvt 0.35
set max_signal_layer(voq_slice) M6
set max_signal_layer(voq_top) M7

set failures 0
set report [open $report_file w]

proc result { ok text } {
  global report failures
  set line "[expr { $ok ? {pass} : {FAIL} }]  $text"
  puts $report $line
  puts $line
  flush $report
  if { !$ok } { incr failures }
}

proc um { value } { expr { double($value) / [[ord::get_db_block] getDefUnits] } }

proc filler { master } {
  expr { [$master getType] in {CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [regexp {^(DECAP|FILLER)} [$master getName]] }
}

proc load_def { file } {
  if { [[ord::get_db] getChip] ne "NULL" } { odb::dbChip_destroy [[ord::get_db] getChip] }
  read_def $file
  return [ord::get_db_block]
}

# Cells, taps and macros over the core, fill and decaps left out. The core is the die less the
# flow's margin, because the DEF's own core area leaves out the rows cut around the macros.
proc utilization { block } {
  global core_margin
  set die [$block getDieArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [filler $master] } continue
    set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  return [expr { $used / (([um [$die dx]] - 2 * $core_margin) * ([um [$die dy]] - 2 * $core_margin)) }]
}

# Share of SLVT among the level's own logic cells
proc slvt_share { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [filler $master] || [$master getType] eq "CORE_WELLTAP" } continue
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } { incr slvt }
  }
  return [list $cells $slvt]
}

# Highest layer of any signal wire, and the nets that go above the limit. Every decoder step up
# to RECT carries a layer, and a via step gives the layer it lands on.
proc signal_layers { block limit } {
  set tech [[ord::get_db] getTech]
  set limit_number [[$tech findLayer $limit] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set highest 0
  set offenders {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } continue
    set levels {}
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      $decoder begin $wire
      while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
        if { $op <= $odb::dbWireDecoder_RECT } { lappend levels [[$decoder getLayer] getRoutingLevel] }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } { lappend levels [[$box getTechLayer] getRoutingLevel] }
      }
    }
    if { ![llength $levels] } continue
    set top [tcl::mathfunc::max {*}$levels]
    if { $top > $highest } { set highest $top }
    if { $top > $limit_number } { lappend offenders [$net getName] }
  }
  return [list $highest $offenders]
}

proc layer_name { level } {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getRoutingLevel] == $level && [$layer getType] eq "ROUTING" } { return [$layer getName] }
  }
  return none
}

proc check_layers { block design } {
  global max_signal_layer
  lassign [signal_layers $block $max_signal_layer($design)] highest offenders
  result [expr { [llength $offenders] == 0 }] \
    "$design signal wires reach [layer_name $highest], at most $max_signal_layer($design) ([llength $offenders] nets above)"
  foreach name [lrange $offenders 0 4] { puts "  $name is routed above $max_signal_layer($design)" }
}

proc check_slvt { block design } {
  global max_slvt
  lassign [slvt_share $block] cells slvt
  set share [expr { $cells ? double($slvt) / $cells : 1.0 }]
  result [expr { $cells > 0 && $share <= $max_slvt }] \
    [format "%s SLVT %d of %d cells, %.1f%%, at most %.0f%%" $design $slvt $cells [expr { 100 * $share }] [expr { 100 * $max_slvt }]]
}

# Views
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }

# Slice at the floorplan
set block [load_def $slice_start_def]
set start [utilization $block]
result [expr { abs($start - $target_start_utilization) <= $start_tolerance }] \
  [format "voq_slice starting utilization %.1f%%, target %.0f%% within %.0f points" \
    [expr { 100 * $start }] [expr { 100 * $target_start_utilization }] [expr { 100 * $start_tolerance }]]

# Routed slice
set block [load_def $slice_def]
set routed [utilization $block]
result [expr { $routed <= $max_routed_utilization }] \
  [format "voq_slice routed utilization %.1f%%, at most %.0f%%" [expr { 100 * $routed }] [expr { 100 * $max_routed_utilization }]]
check_slvt $block voq_slice
check_layers $block voq_slice

# Routed top
read_lef $slice_lef
set block [load_def $top_def]
check_slvt $block voq_top
check_layers $block voq_top

# Channels between side-by-side slices, measured from their placed outlines
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "voq_slice" } { lappend slices $inst }
}
result [expr { [llength $slices] == 8 }] "[llength $slices] voq_slice instances placed in the top"
set channels 0
foreach inst $slices {
  set box [$inst getBBox]
  set nearest ""
  foreach other $slices {
    if { $other eq $inst } continue
    set next [$other getBBox]
    if { [$next xMin] < [$box xMax] || [$next yMin] >= [$box yMax] || [$box yMin] >= [$next yMax] } continue
    if { $nearest eq "" || [$next xMin] < [[$nearest getBBox] xMin] } { set nearest $other }
  }
  if { $nearest eq "" } continue
  set gap [um [expr { [[$nearest getBBox] xMin] - [$box xMax] }]]
  result [expr { $gap <= $max_channel }] \
    [format "channel %s to %s %.2f um, at most %.0f um" [$inst getName] [$nearest getName] $gap $max_channel]
  incr channels
}
result [expr { $channels == 6 }] "$channels channels between neighbouring slices, 6 expected"

close $report
if { $failures > 0 } {
  puts "check_targets: $failures failures"
  exit 1
}
puts "check_targets: all passed"
