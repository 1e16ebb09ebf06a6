# voq_top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Clock tree slew, every tree pin at every corner
set_max_transition -clock_path 60 [all_clocks]

# Test controls
# Functional mode runs with scan off, so the chains are idle and every reset synchronizer is in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Ingress and credit return (west edge)
set clk_ports [at_mean_arrival clk]
set ingress [get_ports {in_valid in_stream[*] in_desc[*] in_data[*] crd_ret_valid crd_ret_stream[*]}]
set_input_delay {*}$clk_ports -max 400 $ingress
set_input_delay {*}$clk_ports -min 0 $ingress

# Credits (west edge)
set credits [get_ports {crd_valid crd_stream[*]}]
set_output_delay {*}$clk_ports -max 400 $credits
set_output_delay {*}$clk_ports -min 0 $credits

# Egress (east edge)
set egress [get_ports {out_valid out_stream[*] out_desc[*] out_data[*]}]
set_output_delay {*}$clk_ports -max 450 $egress
set_output_delay {*}$clk_ports -min 0 $egress
set_input_delay {*}$clk_ports -max 450 [get_ports out_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports out_ready]

# Fault sideband (north edge)
set faults [get_ports {flt_valid flt_stream[*] flt_event[*]}]
set_input_delay {*}$clk_ports -max 550 $faults
set_input_delay {*}$clk_ports -min 0 $faults

# Test ports, 30% of the clk period
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_ports -max 300 $test_inputs
set_input_delay {*}$clk_ports -min 0 $test_inputs
set_output_delay {*}$clk_ports -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ports -min 0 [get_ports {scan_out[*]}]

# Control ring (south edge)
set ring_ports [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_sof}]
set_input_delay {*}$ring_ports -max 2000 $ring_inputs
set_input_delay {*}$ring_ports -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_sof}]
set_output_delay {*}$ring_ports -max 2000 $ring_outputs
set_output_delay {*}$ring_ports -min 0 $ring_outputs

# Asynchronous resets
# rst_n and ring_rst_n are released through two-flop synchronizers in the top and in every slice. The
# bound keeps each release within one period of its clock, and hold is not checked because the
# inputs keep no phase to either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan crossings
# The chains pass between clk and ring_clk through lockup latches. With scan_en at 0 these hops carry
# no data, but the SI arcs of the scan flops have no condition on SE, so the timer sees crossings
# between two asynchronous clocks. They keep a bound of one clk period and no hold check, as other
# crossings do. Shift mode times them as one domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
