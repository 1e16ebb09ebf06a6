# Functional models of the kit's cells at the typical corner, from their Liberty

source flow/common/kit.tcl

foreach file [cell_libs TT] {
  yosys read_liberty -ignore_miss_func $file
}
yosys write_verilog -noattr $::env(CELL_MODELS)
