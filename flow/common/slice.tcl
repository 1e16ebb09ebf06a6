# voq_slice floorplan and flow settings

set design voq_slice
set threads 4
set build build/slice
if { [info exists ::env(SLICE_BUILD)] } { set build $::env(SLICE_BUILD) }

# Outline, fixed by the top floorplan
set die_width 200.0
set die_height 152.0
set core_margin 0.54
set start_utilization 0.56

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set max_layer M6

# Payload pairs along the far edge, lanes 0 to 3 then the descriptor pair
set pair_channel 5.4
set pair_gap 1.08
set macro_top_margin 1.04

# Register files in the band toward the spine edge
set regfile_y 17.28
set free_list_offset 46.0

# Rows are cut this far around every macro, which also empties the pair channels.
set halo_x [expr { $pair_channel / 2 }]
set halo_y 2.16

# Instance names of the macros
set bank_pattern {bank\[?(\d)}
set lane_pattern {lane\[?(\d)}
set free_pattern {free\w*\[?(\d)}

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set tap_distance 25

# Placement
set place_density 0.62

# Scan
set scan_chains 4
set sync_first_stage_pattern {u_*sync*.meta*}
