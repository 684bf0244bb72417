set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16

# the libraries allow a fanout of 8, clock pins included
set sink_cluster_size 8
set sram_clock_pin A_CLK

# the srams ask over 1 ns of hold at the slow corner, so they keep more in hand
set hold_margin 0.03
set sram_hold_margin 0.1

# the flow's extraction reads hold within a few ps of sign-off's, so the
# routed design is repaired below this slack
set eco_hold_floor 0.02

switch $level {
  slice {
    set max_skew 0.15
  }
  top {
    set max_skew 0.25

    # sign-off read the capture-mode hold from a slice output into the top's
    # configuration node 0.077 ns worse than the flow, so the top keeps more
    set hold_margin 0.08
    set eco_hold_floor 0.08

    # the functional input ports; their registers take the constraints' 50 ps
    # of hold uncertainty and 0.1 ns more
    set port_hold_ports {desc*_valid desc*_data* exp_ready ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite
      ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}
    set port_hold_uncertainty 0.15

    # each domain leaves the west column through its own clock mux
    set clock_mux_pattern {u_clock_ctrl.u_*_clock_mux.u_mux}
    set core_clock_mux u_clock_ctrl.u_core_clock_mux.u_mux
    set ahb_clock_mux u_clock_ctrl.u_ahb_clock_mux.u_mux
    set clock_ports {clk ahb_hclk scan_clk_*}
    set tree_period 8.695
    set slice_pattern {u_slice*}
    set slice_clock_pin clk

    # slice trunks and the ahb tree are padded right after their mux until
    # their mean register insertion meets the core tree's
    set padding_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    set balance_tolerance 0.05

    # routing made the core tree 0.40 ns later at slow than the placement
    # estimate and the trunks 0.13 to 0.27 ns, so each domain aims this late
    set routing_allowance 0.15

    set slice_window 0.25
    set phase_window 0.8
  }
}
