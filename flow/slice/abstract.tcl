# voq_slice abstract for the top: LEF and one Liberty view per session and corner

source flow/common/kit.tcl
source flow/common/slice.tcl
set corner $::env(ABSTRACT_CORNER)
source flow/common/views.tcl
set_thread_count $threads
read_db $build/6_scan_stitch.odb

# The constraints come from a copy without set_driving_cell, which would add the port driver to every arc.
set scan_ports_free 0
read_sdc $build/abstract/sdc/voq_slice_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name voq_slice_$corner -cell_name voq_slice $build/abstract/voq_slice_$corner.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $build/abstract/voq_slice.lef
}
