# Extraction, reports, and legalizing and routing again, for the stages on the routed top

set reports $build/reports
file mkdir $reports $build/eco

proc extract_routed {name} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco/$name.spef
  read_spef $build/eco/$name.spef
}

proc worst_slack {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return Inf }
  return [get_property [lindex $paths 0] slack]
}

proc report_modes {name} {
  global reports
  set lines {}
  foreach scene {SS FF shift_SS shift_FF} {
    lappend lines [format "%s %s  setup %.1f ps  hold %.1f ps" $name $scene \
      [worst_slack max $scene] [worst_slack min $scene]]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${name}_hold.rpt
  puts [join $lines "\n"]
  set channel [open $reports/${name}_summary.txt w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Nets and cells as routed
# A net counts as touched once its pins, or the place of a cell on it, differ from the routed state.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Every placed cell is held, and the routed state is kept to find the touched nets later
proc hold_routed_state {} {
  global routed_nets routed_masters
  set routed_nets [net_signatures]
  set routed_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
}

# Only new and resized cells are legalized, so that the rest of the routing stands. The touched nets
# lose their wires and are routed again.
proc legalize_and_reroute {name} {
  global routed_nets routed_masters reports build
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $routed_masters $inst_name] && [[$inst getMaster] getName] ne [dict get $routed_masters $inst_name]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst_name [dict keys $routed_masters] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  check_placement

  set touched 0
  dict for {net_name signature} [net_signatures] {
    if {[dict exists $routed_nets $net_name] && [dict get $routed_nets $net_name] eq $signature} continue
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  puts "$name: $touched nets touched"
  global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt

  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports/${name}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set channel [open $reports/${name}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "$name detailed route: $violations violations"
  if {$violations > 0} {
    write_db $build/${name}_failed.odb
    error "the ECO route left $violations violations, see $reports/${name}_drc.rpt"
  }
  global_connect
}
