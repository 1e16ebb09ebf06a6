# Slew at every pin of the routed clock trees against the constraints' clock path limit, both modes at one corner a session

source flow/common/kit.tcl

set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set out $::env(SLEW_OUT)
set modes {func shift}
file mkdir $out

# The limit is the one that each mode's constraints set on clock paths, in ps
proc clock_path_limit {level mode} {
  set files [list constraints/${level}_$mode.sdc]
  if { $level eq "voq_slice" } { lappend files constraints/voq_slice_common.sdc }
  set limits {}
  foreach file $files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> value] } { lappend limits $value }
    }
    close $channel
  }
  if { [llength $limits] != 1 } { error "$level $mode: expected one set_max_transition -clock_path in $files, found [llength $limits]" }
  return [lindex $limits 0]
}

# Routed design with its parasitics
if { $level eq "voq_slice" } {
  source flow/common/slice.tcl
  source flow/common/views.tcl
  set_thread_count $::env(SLEW_THREADS)
  read_db $::env(SLEW_DB)
} else {
  read_lef $tech_lef
  foreach file $cell_lefs { read_lef $file }
  read_lef $::env(SLEW_SLICE_LEF)
  foreach file [cell_libs $corner] { read_liberty $file }
  read_liberty $::env(SLEW_SLICE_LIB)
  set_thread_count $::env(SLEW_THREADS)
  read_def $::env(SLEW_DEF)
}
set spef $::env(SLEW_SPEF)
read_spef $spef

# Clock tree pins, traced from the clock ports through buffers, inverters and clock gates
set block [ord::get_db_block]
set through {^(BUF|INV|CKINV|ICG|HB)}
set tree_pins {}
set visited {}
set nets {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } { error "no clock port $port" }
  lappend nets [$bterm getNet]
}
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [dict exists $visited [$net getName]] } continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend tree_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [$iterm isOutputSignal] || ![regexp $through [[$inst getMaster] getName]] } continue
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend nets [$output getNet] }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]
puts "$level: [llength $tree_pins] clock tree pins on [dict size $visited] nets"

# Constraints of each mode, clocks propagated through the built tree
set summary [open $out/${level}_$corner.txt w]
set failures 0
foreach mode $modes {
  set ::scan_ports_free 0
  set ::clock_tree_built 1
  foreach port {scan_en test_mode} { catch { unset_case_analysis [get_ports $port] } }
  if { $level eq "voq_slice" } {
    read_sdc constraints/voq_slice_$mode.sdc
  } else {
    read_sdc constraints/voq_top_$mode.sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $spef

  # A register clock pin that the trace missed sits behind a cell it does not follow
  set missed 0
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
    if { [lsearch -sorted $tree_pins [get_full_name $pin]] < 0 } {
      if { $missed < 5 } { puts "  [get_full_name $pin] is not on a traced clock net" }
      incr missed
    }
  }
  if { $missed } {
    incr failures
    set line "FAIL  $level $mode $corner  $missed register clock pins outside the traced trees"
    puts $line
    puts $summary $line
  }

  set limit [clock_path_limit $level $mode]
  set worst 0.0
  set worst_pin none
  set worst_sink 0.0
  set unmeasured 0
  set over {}
  foreach name $tree_pins {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } { error "no timing pin $name" }
    set slew [get_property $pin slew_max]
    if { $slew eq "" } { incr unmeasured; continue }
    if { $slew > $worst } { set worst $slew; set worst_pin $name }
    if { [dict exists $sinks $name] && $slew > $worst_sink } { set worst_sink $slew }
    if { $slew > $limit } { lappend over [format "%s %.1f" $name $slew] }
  }
  set ok [expr { $unmeasured == 0 && [llength $over] == 0 }]
  if { !$ok } { incr failures }
  set line [format "%s  %s %s %s  worst clock slew %.1f ps at %s, %d pins over %.0f ps, %.1f ps at register and macro clock pins, %d pins without slew" \
    [expr { $ok ? {pass} : {FAIL} }] $level $mode $corner $worst $worst_pin [llength $over] $limit $worst_sink $unmeasured]
  puts $line
  puts $summary $line
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] { puts $summary "  $item" }
}
close $summary
if { $failures } { exit 1 }
