# voq_top hand-off views of one corner from the routed top: Liberty, and the LEF at SS

source flow/common/kit.tcl
set build $::env(TOP_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
set_thread_count $::env(TOP_THREADS)

# One corner in the session, so that the view gets that corner's delays only
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(SLICE_LEF)
foreach lib [cell_libs $corner] { read_liberty $lib }
read_liberty $::env(SLICE_LIB_$corner)
read_def $build/final/voq_top.def

# The model SDC has no set_driving_cell, which would add the port driver to every arc. The SPEF
# goes in after the SDC, whose loads it would otherwise miss.
set ::clock_tree_built 1
read_sdc $views/model_sdc/voq_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/voq_top.spef

write_timing_model -library_name voq_top_$corner -cell_name voq_top $views/voq_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/voq_top.lef
}
