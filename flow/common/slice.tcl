# voq_slice floorplan and flow settings

set design voq_slice
set threads 4
set build build/slice
if { [info exists ::env(SLICE_BUILD)] } { set build $::env(SLICE_BUILD) }

# Outline, fixed by the top floorplan
set die_width 200.0
set die_height 162.8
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

# Clock pockets at the top of the pair channels
set pocket_row_count 8
set pocket_clearance 0.54

# Instance names of the macros
set bank_pattern {bank\[?(\d)}
set lane_pattern {lane\[?(\d)}
set free_pattern {free\w*\[?(\d)}

# Power grid
set rail_width 0.018
set rail_cut_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.5
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set row_end_inset 0.1
set macro_grid_halo 0.2
set macro_strap_offset 0.5
set regfile_strap_width 0.312
set regfile_strap_pitch 1.08
set sram_strap_width 0.216
set sram_strap_pitch 2.16
set tap_distance 25

# Placement
set place_density 0.62

# Scan
set scan_chains 4
set sync_first_stage_pattern {u_*sync*.meta*}

# Router commands that OpenROAD lacks come from the hooks of the installed router
if { [info exists ::env(LAYOUT_HOOKS)] } { source $::env(LAYOUT_HOOKS) }

# Test ports stay free in every layout step, so repair sees the shift paths too.
# Timing reports and views clear this to time the functional mode as signed off.
set scan_ports_free 1

# Clock tree
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 20
set clock_max_slew 50
set macro_clock_pins {clk wclk rclk}

# Repair after the tree and after global routing, in ps
set setup_margin 10
set hold_margin 15
set repair_corners {SS FF}

# Routing
set route_adjustment 0.25
set fill_cells [concat {*}[lmap vt $vt_list {
  lmap kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $kind _ASAP7_75t_ $vt }
}]]

# The macros ship without layout, so the GDS keeps them as empty cells.
set gds_allow_empty {fake.*}
