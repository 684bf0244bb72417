# release 1.2's patch of the slice's merge stage, by the names of release 1.1's database
set eco_prefix eco_probe
set eco_fill_prefix ECO_FILL_

# bit positions in the packed record: window and win_valid of word 2, and the
# fields that a held probe leaves as they came in (edge, and both ranges)
set record_window_lsb 48
set record_win_valid_bit 26
set held_record_fields {191 160 127 64}

set select_fanout 8
set select_buffer sg13g2_buf_2
set hold_delay_cell sg13g2_dlygate4sd1_1

# new cells take free sites where no signal wire crosses them on their pins'
# layer, and none of the layers and vias that reach a pin from above covers
# it, within this clearance and search distance in microns
set eco_pin_layer Metal1
set eco_access_layers {Metal2}
set eco_access_vias {Via1 Via2}
set eco_wire_clearance 0.3
set eco_search_um 60

# hold through a mux's record input is judged on placement estimates, so it
# keeps more in hand than the flow's margin
set eco_hold_threshold 0.1
set record_buffer sg13g2_buf_1

# the libraries' fanout limit, and the scan data pin of the scan flops
set max_fanout 8
set scan_data_pin SCD
