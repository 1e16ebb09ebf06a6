# Scan flops in place of the top's own flops

source flow/top/load.tcl
open_stage 2_4_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops with an asynchronous reset have no scan twin and stay as they are (reset synchronizers).
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind library]} continue
  if {![dict exists $scan_swap $kind]} {
    if {[$master isSequential]} { dict incr kept [$master getName] }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $kind]_$library]
  if {$scan_master eq "NULL"} { error "no [dict get $scan_swap $kind]_$library for [$inst getName]" }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
dict for {master count} $kept { puts "scan swap: $count $master kept" }

global_connect

save_stage 2_5_scan
