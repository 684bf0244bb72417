set pin_spacing_tracks 2

switch $level {
  slice {
    set pin_layer_horizontal Metal3
    set pin_layer_vertical Metal4

    # the top feeds clock, reset and test from its west column along the north band
    set control_pins {clk rst_n test_mode scan_en}
    set control_span 80.0

    set north_pins {seg_*}

    # event and configuration pins in one span at the east end of the north
    # edge, over the top's merge and configuration nodes
    set event_pins {cfg_req cfg_addr* cfg_ack cfg_rdata* init_done evt_valid evt_ready evt_data*}
    set event_edge north
    set event_pin_tracks 3
    set event_pin_size {0.2 0.72}
    set event_margin 20.0
    set west_pins {scan_in*}
    set east_pins {scan_out*}
  }
  top {
    set pin_layer_horizontal Metal3
    set pin_layer_vertical Metal4
    set port_groups {desc0 desc1 desc2 desc3}
    set desc_pin_size {0.2 0.72}
    set south_pins {exp_*}
    set west_pins {clk rst_n ahb_* test_mode scan_*}
  }
}
