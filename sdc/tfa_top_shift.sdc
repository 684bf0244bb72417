# shift clocks, 50 MHz in five phases
# slices 0 to 3 rise at 0, 4, 8 and 12 ns and the top's own flops last at 16 ns, so every chain hop from
# slice 3 into the top still goes forward by one phase
set shift_period 20.0
create_clock -name scan_clk_s0 -period $shift_period -waveform {0 10} [get_ports scan_clk_s0]
create_clock -name scan_clk_s1 -period $shift_period -waveform {4 14} [get_ports scan_clk_s1]
create_clock -name scan_clk_s2 -period $shift_period -waveform {8 18} [get_ports scan_clk_s2]
create_clock -name scan_clk_s3 -period $shift_period -waveform {12 22} [get_ports scan_clk_s3]
create_clock -name scan_clk_top -period $shift_period -waveform {16 26} [get_ports scan_clk_top]
set scan_clocks [get_clocks scan_clk_*]
set_clock_uncertainty -setup 0.6 $scan_clocks
set_clock_uncertainty -hold 0.05 $scan_clocks

# shift mode
# test_mode high selects the scan clock at every clock mux and the rst_n pin at the reset roots of the core
# and the slices, while ahb_hresetn resets the AHB domain in every mode
set_case_analysis 1 [get_ports test_mode]
# scan_en high holds every flop on its scan input and the sram enables low
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tfa_environment.sdc]
set top_edge [at_mean_arrival scan_clk_top]
set slice0_edge [at_mean_arrival scan_clk_s0]

# every timed port gets 40% of the shift period each way
set test_budget [expr {0.4 * $shift_period}]
set top_inputs [get_ports {desc*_valid desc*_data* exp_ready ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$top_edge -max $test_budget $top_inputs
set_input_delay {*}$top_edge -min 0.0 $top_inputs

# tester edges, which count from the clock's mean arrival at this level's registers as every port budget does
# the tester strobes scan_out, like every output, at each scan_clk_top rise and takes the bit that the rise
# before launched, which reaches the pin at least 8 ns ahead of the strobe
set_output_delay {*}$top_edge -max $test_budget [all_outputs]
set_output_delay {*}$top_edge -min 0.0 [all_outputs]
# it changes scan_in from a scan_clk_s0 rise to 8 ns after it, and the first flop of each chain takes the bit
# at the next scan_clk_s0 rise
set_input_delay {*}$slice0_edge -max $test_budget [get_ports scan_in*]
set_input_delay {*}$slice0_edge -min 0.0 [get_ports scan_in*]

# core reset
# in test the tester drives every reset tree from rst_n with the clocks stopped, so it is bounded by the
# shift period less the tester's 40% and has no removal check
set_max_delay [expr {$shift_period - $test_budget}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# functional links between the top and the slices
set slice_inputs [get_pins {u_slice*/seg_valid u_slice*/seg_first u_slice*/seg_data* u_slice*/evt_ready u_slice*/cfg_req u_slice*/cfg_addr*}]
set slice_outputs [get_pins {u_slice*/seg_ready u_slice*/evt_valid u_slice*/evt_data* u_slice*/cfg_ack u_slice*/cfg_rdata* u_slice*/init_done}]
# nothing on a slice's functional pins is captured during a shift, because scan_en holds every flop on its
# scan input and the sram wrappers hold their enables low, so these paths get one shift period in place of
# the 4 ns that the phases leave them
set_max_delay $shift_period -ignore_clock_latency -through $slice_inputs
set_max_delay $shift_period -ignore_clock_latency -through $slice_outputs
