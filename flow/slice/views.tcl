# voq_slice hand-off views of one corner from the routed design: SPEF, Liberty, and the LEF at SS

source flow/common/kit.tcl
source flow/common/slice.tcl
set corner $::env(VIEW_CORNER)
source flow/common/views.tcl
set_thread_count $threads
read_db $build/final/voq_slice.odb

# The kit has one set of extraction rules, so every corner's SPEF holds the same parasitics.
set views $build/views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/voq_slice_$corner.spef
read_spef $views/voq_slice_$corner.spef

# The model SDC has no set_driving_cell, which would add the port driver to every arc. The SPEF
# goes in again after the SDC, whose loads it would otherwise miss.
set scan_ports_free 0
set ::clock_tree_built 1
read_sdc $views/model_sdc/voq_slice_func.sdc
set_propagated_clock [all_clocks]
read_spef $views/voq_slice_$corner.spef

write_timing_model -library_name voq_slice_$corner -cell_name voq_slice $views/voq_slice_$corner.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/voq_slice.lef
}
