# core clock, 115 MHz
set core_period 8.695
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock, 100 MHz
set ahb_period 10.0
create_clock -name ahb_hclk -period $ahb_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.3 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

# functional mode
# test_mode low selects clk and ahb_hclk at every clock mux and the staged reset at the reset roots of the
# core and the slices
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every flop on its data input and lets the clock gates and sram enables follow the logic
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tfa_environment.sdc]
set core_edge [at_mean_arrival clk]
set ahb_edge [at_mean_arrival ahb_hclk]

# descriptor links
set desc_inputs [get_ports {desc*_valid desc*_data*}]
set_input_delay {*}$core_edge -max 3.1 $desc_inputs
set_input_delay {*}$core_edge -min 0.0 $desc_inputs
set_output_delay {*}$core_edge -max 3.1 [get_ports desc*_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports desc*_ready]

# export link
set_input_delay {*}$core_edge -max 3.9 [get_ports exp_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports exp_ready]
set_output_delay {*}$core_edge -max 3.9 [get_ports {exp_valid exp_data*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {exp_valid exp_data*}]

# ahb-lite slave, ahb_hresetn included
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_edge -max 4.0 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 4.0 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0.0 $ahb_outputs

# scan ports
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# core reset
# rst_n asserts without a clock and is released through the synchronizer, so it gets a bound of one core
# period to every clear pin it reaches and no removal check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# handshake crossings
# the request level and its held fields enter the core through a two-stage synchronizer, and the fields are
# read only after it, so one core period keeps them ahead of the synchronized request
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
# the acknowledge, core_ready and the held read data enter the fabric domain the same way, bounded by one
# fabric period
set_max_delay $ahb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
