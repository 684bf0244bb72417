# slice clock from the top's slice clock mux, 115 MHz
set core_period 8.695
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode
# test_mode low, as the top holds it in this mode
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every flop on its data input and lets the clock gates and sram enables follow the logic
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tfa_environment.sdc]
set slice_edge [at_mean_arrival clk]

# links to the top's gearbox, merge node and configuration path
# each link has a top register at its far end, so the top keeps 30% of the period for its clock-to-output or
# setup, the band wire and the 0.25 ns allowed between the two levels' insertion delays
set top_share [expr {0.3 * $core_period}]
set skew_allowance 0.25
set link_inputs [get_ports {rst_n seg_valid seg_first seg_data* evt_ready cfg_req cfg_addr*}]
set link_outputs [get_ports {seg_ready evt_valid evt_data* cfg_ack cfg_rdata* init_done}]
set_input_delay {*}$slice_edge -max $top_share $link_inputs
set_input_delay {*}$slice_edge -min -$skew_allowance $link_inputs
set_output_delay {*}$slice_edge -max $top_share $link_outputs
set_output_delay {*}$slice_edge -min -$skew_allowance $link_outputs

# scan ports
# scan_out leaves the lockup latch, which opens on the falling edge, and ends at the next slice's scan_in or
# at a top flop beside it, so the scan ports get the links' share rather than the top pins' 40%
set scan_budget $top_share
set_input_delay {*}$slice_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$slice_edge -min -$skew_allowance [get_ports scan_in*]
set_output_delay {*}$slice_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$slice_edge -min -$skew_allowance [get_ports scan_out*]
