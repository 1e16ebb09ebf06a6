# voq_slice scan flop swap: every plain rising-edge flop becomes its SDFH twin, enable on scan_en

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/3_taps.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# The asynchronous-clear flops of the reset synchronizers have no twin and stay plain.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> kind vt] } continue
  set twin [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$vt]
  set name [$inst getName]
  set new [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    [$new findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$new findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $new rename $name
  incr swapped
}
puts "scan swap: $swapped flops"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/4_scan_swap.odb
write_def $build/4_scan_swap.def
