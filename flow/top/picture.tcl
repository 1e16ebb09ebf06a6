# Layout picture from a DEF of the top

source flow/common/kit.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Slices, pins and a map of cell density, without routing layers
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(PICTURE)
