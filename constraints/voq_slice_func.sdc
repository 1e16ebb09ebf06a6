# voq_slice functional mode

set clk_period 1000
set ring_period 5000
source [file join [file dirname [info script]] voq_slice_common.sdc]

# Test ports
if { ![info exists ::scan_ports_free] || !$::scan_ports_free } {
  # Mission mode holds scan and the reset bypass off. The layout flow sets scan_ports_free, so
  # that its repair also sees the shift paths, which hold at any clock rate.
  set_case_analysis 0 [get_ports scan_en]
  # The reset ports then reach only the synchronizers' clear pins.
  set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# Ingress, credits and faults from the column register
set column_inputs [get_ports {in_* crd_ret_* crd_taken flt_*}]
set_input_delay {*}$at_clk -max 250 $column_inputs
set_input_delay {*}$at_clk -min 0 $column_inputs
set_output_delay {*}$at_clk -max 250 [get_ports {crd_valid crd_stream*}]
set_output_delay {*}$at_clk -min 0 [get_ports {crd_valid crd_stream*}]

# Egress to the arbiter and the OR chain
set_input_delay {*}$at_clk -max 550 [get_ports out_grant]
set_input_delay {*}$at_clk -min 0 [get_ports out_grant]
set egress_outputs [get_ports {out_commit out_valid out_stream* out_desc* out_data*}]
set_output_delay {*}$at_clk -max 550 $egress_outputs
set_output_delay {*}$at_clk -min 0 $egress_outputs

# Reset and test ports at 30% of their clock
set clk_control [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$at_clk -max 300 $clk_control
set_input_delay {*}$at_clk -min 0 $clk_control
set_output_delay {*}$at_clk -max 300 [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]

# Control ring
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$at_ring -max 2000 $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$at_ring -min 0 [get_ports ring_out_*]

# clk and ring_clk are asynchronous. Every signal between them goes through a two-flop synchronizer
# or is held stable by the handshake while it is sampled, so the path is bounded to one clk period
# and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
