# Flat timing of voq_top with all eight slices, one corner and one mode a session

source flow/common/kit.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set_thread_count $::env(FLAT_THREADS)

# Views: cells at the corner, and the kit macros inside the slices
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [cell_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }

# Netlists of both levels; voq_slice links to its own netlist, not to its abstract.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier voq_top

set slices {}
for {set index 0} {$index < 8} {incr index} {
  if {![llength [get_cells -quiet u_slice$index]]} { error "no slice u_slice$index in the top netlist" }
  lappend slices u_slice$index
}

# Parasitics: the top's own nets, then each slice copy under its instance path
set spef_top $::env(FLAT_TOP_SPEF)
set spef_slice $::env(FLAT_SLICE_SPEF)
if {$spef_top eq "" || $spef_slice eq ""} {
  puts "flat timing: no parasitics given, so wires are ideal and the figures are not sign-off figures"
} else {
  read_spef $spef_top
  foreach slice $slices { read_spef -path $slice $spef_slice }
}

# Constraints of the top. Before both levels have a clock tree (FLAT_CLOCKS=ideal) the clocks
# stay ideal, since an unbuffered clock net would be timed as one huge load.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc constraints/voq_top_$mode.sdc
if {$propagated} { set_propagated_clock [all_clocks] }

# The SRAM and register-file views are typical only, so their delays carry 10% each way.
set typical_only [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Reports
set tag ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_$tag.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_$tag.rpt
report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 5 -digits 1 \
  > $out/boundary_setup_$tag.rpt
report_checks -path_delay min -through [get_pins u_slice*/*] -group_path_count 5 -digits 1 \
  > $out/boundary_hold_$tag.rpt
check_setup -verbose -unconstrained_endpoints > $out/unconstrained_$tag.rpt

# Insertion delay from the top's clock ports to the registers of both levels, for the integration notes
report_clock_latency -clock [all_clocks] -digits 1 > $out/latency_$tag.rpt

# Setup counts at SS only, since the fast corner is signed off for hold. Unconstrained endpoints
# fail the run too.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set channel [open $out/unconstrained_$tag.rpt]
set unconstrained [llength [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*$}]]
close $channel
set ok [expr {$hold_wns >= 0 && ($corner ne "SS" || $setup_wns >= 0) && $unconstrained == 0}]
set summary [format "%s  flat %s %s  setup wns %.1f ps tns %.1f ps  hold wns %.1f ps tns %.1f ps  %d lines of unconstrained endpoints" \
  [expr {$ok ? "pass" : "FAIL"}] $mode $corner \
  $setup_wns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  $hold_wns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] $unconstrained]
puts $summary
set channel [open $out/summary_$tag.txt w]
puts $channel $summary
close $channel

if {!$ok} { exit 1 }
