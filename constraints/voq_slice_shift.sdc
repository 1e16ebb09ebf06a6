# voq_slice scan shift mode

set clk_period 10000
set ring_period 10000
source [file join [file dirname [info script]] voq_slice_common.sdc]

# Shift holds the chains open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# Every port at 30% of its clock. Both clocks come from the tester at 10 ns and are timed as one
# domain, so chains may cross between them through a lockup latch.
set clk_inputs [get_ports {rst_n test_mode scan_en scan_in* in_* crd_ret_* crd_taken flt_* out_grant}]
set clk_outputs [get_ports {scan_out* crd_valid crd_stream* out_commit out_valid out_stream* out_desc* out_data*}]
set_input_delay {*}$at_clk -max 3000 $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max 3000 $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$at_ring -max 3000 $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max 3000 $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs
