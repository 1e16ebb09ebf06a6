# Layout picture from a DEF, for openroad with an offscreen display

source flow/common/kit.tcl
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
