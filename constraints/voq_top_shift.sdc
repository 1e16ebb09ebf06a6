# voq_top, scan shift mode (ps, fF)

# Clocks
# Both clocks come from the tester at the shift rate and are treated as one timing domain, so
# chain hops between them are timed (lockup latches give them half a cycle).
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Clock tree slew, every tree pin at every corner
set_max_transition -clock_path 60 [all_clocks]

# Test controls
# In shift every flop takes its scan input, every clock gate is open and the reset synchronizers
# are bypassed by their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Ports on clk, 30% of the shift period
set clk_ports [at_mean_arrival clk]
set clk_inputs [get_ports {in_valid in_stream[*] in_desc[*] in_data[*] crd_ret_valid crd_ret_stream[*]
  out_ready flt_valid flt_stream[*] flt_event[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_ports -max 3000 $clk_inputs
set_input_delay {*}$clk_ports -min 0 $clk_inputs
set clk_outputs [get_ports {crd_valid crd_stream[*] out_valid out_stream[*] out_desc[*] out_data[*] scan_out[*]}]
set_output_delay {*}$clk_ports -max 3000 $clk_outputs
set_output_delay {*}$clk_ports -min 0 $clk_outputs

# Ports on ring_clk, 30% of the shift period
set ring_ports [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_sof}]
set_input_delay {*}$ring_ports -max 3000 $ring_inputs
set_input_delay {*}$ring_ports -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_sof}]
set_output_delay {*}$ring_ports -max 3000 $ring_outputs
set_output_delay {*}$ring_ports -min 0 $ring_outputs

# Asynchronous resets
# rst_n and ring_rst_n keep no phase to either clock, so they are bounded to one shift period and
# their hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
