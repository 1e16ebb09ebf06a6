# Fill, the final database, DEF and netlist, and timing on extracted parasitics

set ::clock_tree_built 1
source flow/top/load.tcl
open_stage 5_4_eco

# The channel rows open only now, for their fill.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# Each threshold flavour has its own implant, so its fillers are needed too. No decap cells go in
# behind the router, since their metal can break spacing to the wires.
filler_placement [concat {*}[lmap vt $vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_1_fill
file mkdir $build/final
write_def $build/final/voq_top.def
write_verilog $build/final/voq_top.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/voq_top.spef
read_spef $build/final/voq_top.spef
report_stage final
