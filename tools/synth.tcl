# gatesyn script for either level, set up by SYNTH_* variables (tools/README.rst)

proc env_or { name { default "" } } {
  if { [info exists ::env($name)] } { return $::env($name) }
  return $default
}

source flow/common/kit.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count [env_or SYNTH_THREADS 4]

# Libraries, slow corner, standard cells first for the units
read_liberty -dont_use $dont_use {*}[cell_libs SS] {*}$macro_libs {*}[env_or SYNTH_EXTRA_LIBS]
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs {*}[env_or SYNTH_EXTRA_LEFS]
set_tie_cells -high $tie_high -low $tie_low

# Register names and polarity must survive for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Kept hierarchy only for counting cells by unit
if { [env_or SYNTH_KEEP_HIERARCHY 0] } { set_keep_hierarchy -all }

# Modules that placement needs whole, such as the top's egress OR of each column
set keep_modules [env_or SYNTH_KEEP_MODULES]
if { [llength $keep_modules] } { set_keep_hierarchy {*}$keep_modules }

set read_args [list -top $top]
foreach module [env_or SYNTH_BLACKBOX] { lappend read_args -blackbox $module }
read_rtl {*}$read_args {*}$::env(SYNTH_FILES)
# Test ports stay free, so that no logic behind them is folded to its functional value
set scan_ports_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v

# Cells by unit and by threshold flavour
set by_unit [dict create]
set by_vt [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr { [string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)" }]
  dict incr by_unit $unit
  regexp {_ASAP7_75t_([A-Z]+)$} [get_property [get_lib_cells -of_objects $cell] name] -> vt
  if { ![info exists vt] } { set vt macro }
  dict incr by_vt $vt
  unset -nocomplain vt
}
set report [open $out/counts.txt w]
puts $report "cells [llength [get_cells *]]"
dict for { unit count } $by_unit { puts $report "unit $unit $count" }
dict for { vt count } $by_vt { puts $report "vt $vt $count" }
close $report
