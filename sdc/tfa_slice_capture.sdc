# capture clock, 50 MHz, in phase with the top
set shift_period 20.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# capture mode
# test_mode high, as the top holds it in this mode
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tfa_environment.sdc]
set slice_edge [at_mean_arrival clk]

# every timed port gets 40% of the shift period each way
set test_budget [expr {0.4 * $shift_period}]
set skew_allowance 0.25
set timed_inputs [get_ports {scan_in* seg_valid seg_first seg_data* evt_ready cfg_req cfg_addr*}]
set_input_delay {*}$slice_edge -max $test_budget $timed_inputs
set_input_delay {*}$slice_edge -min -$skew_allowance $timed_inputs
set_output_delay {*}$slice_edge -max $test_budget [all_outputs]
set_output_delay {*}$slice_edge -min -$skew_allowance [all_outputs]

# scan_en
# the tester's 40% ends at the top's west pin, and the top's trunk along the bands then takes 1.8 ns at
# the slow corner to the farthest slice pin, so the slice budget adds 2.5 ns and the insertion allowance
set trunk_allowance 2.5
set_input_delay {*}$slice_edge -max [expr {$test_budget + $trunk_allowance + $skew_allowance}] [get_ports scan_en]
set_input_delay {*}$slice_edge -min -$skew_allowance [get_ports scan_en]

# reset
# in test the top's reset root passes the rst_n pin, which the tester drives with the clocks stopped, so it is
# bounded by the shift period less the tester's 40% and has no removal check
set_max_delay [expr {$shift_period - $test_budget}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
