# Router commands and options that plain OpenROAD does not take, behind neutral names for the
# layout scripts. A port to another router replaces this file.

# Clock tree from the given cells, with skew and slew bounded. Without a skew bound laypnr spends
# skew on timing, and inverters would leave the leaf polarity to chance for the macro buffers.
proc build_clock_tree { buffers root max_skew max_slew } {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew -max_slew $max_slew -no_inverters
}

# Hold repair to a margin. Without -hold_missed_only laypnr also pads every end that meets
# hold narrowly (RSZ-9495), which cost about 1,300 buffers on the slice in one step.
proc repair_hold { margin } {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Keep nets to a range of routing layers, in both routers. One macro clock wire took 35 um of M3
# once, which doubled its slew.
proc keep_net_layers { nets layers } {
  set_net_routing -layers $layers $nets
}

# No crosstalk repair. No limit of the design asks for it, and at the top it split about 9,000 spine
# nets for edges over 71 ps beside their neighbours.
proc skip_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}
