# capture clocks, 50 MHz, all five in phase
set shift_period 20.0
create_clock -name scan_clk_s0 -period $shift_period [get_ports scan_clk_s0]
create_clock -name scan_clk_s1 -period $shift_period [get_ports scan_clk_s1]
create_clock -name scan_clk_s2 -period $shift_period [get_ports scan_clk_s2]
create_clock -name scan_clk_s3 -period $shift_period [get_ports scan_clk_s3]
create_clock -name scan_clk_top -period $shift_period [get_ports scan_clk_top]
set scan_clocks [get_clocks scan_clk_*]
set_clock_uncertainty -setup 0.6 $scan_clocks
set_clock_uncertainty -hold 0.05 $scan_clocks

# capture mode
# test_mode high selects the scan clock at every clock mux and the rst_n pin at the reset roots of the core
# and the slices, while ahb_hresetn resets the AHB domain in every mode
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tfa_environment.sdc]
set top_edge [at_mean_arrival scan_clk_top]
set slice0_edge [at_mean_arrival scan_clk_s0]

# every timed port gets 40% of the shift period each way, scan_en among them
set test_budget [expr {0.4 * $shift_period}]
set top_inputs [get_ports {scan_en desc*_valid desc*_data* exp_ready ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$top_edge -max $test_budget $top_inputs
set_input_delay {*}$top_edge -min 0.0 $top_inputs
set_output_delay {*}$top_edge -max $test_budget [all_outputs]
set_output_delay {*}$top_edge -min 0.0 [all_outputs]

# the tester's edges on scan_in and scan_out are those of shift, with the five clocks in phase
set_input_delay {*}$slice0_edge -max $test_budget [get_ports scan_in*]
set_input_delay {*}$slice0_edge -min 0.0 [get_ports scan_in*]

# core reset
# in test the tester drives every reset tree from rst_n with the clocks stopped, so it is bounded by the
# shift period less the tester's 40% and has no removal check
set_max_delay [expr {$shift_period - $test_budget}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
