# Well taps and row ends in the spine

source flow/top/load.tcl
open_stage 2_2_pins

# The spine rows already stop short of the slices, so no halo is taken off them.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

save_stage 2_3_taps
