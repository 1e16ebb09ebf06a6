# voq_slice tap and end-cap cells

source flow/common/kit.tcl
source flow/common/slice.tcl
source flow/common/views.tcl
set_thread_count $threads
read_db $build/2_pdn.odb

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/3_taps.odb
write_def $build/3_taps.def
