set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set port_buffer sg13g2_buf_4
set scan_twin_pattern {^sg13g2_(df\w+)$}
set scan_twin_replacement {sg13g2_s\1}

# scan
set scan_enable_port scan_en
set scan_chains 16
set snake_width 20.0
set lockup_latch sg13g2_dllrq_1
set tie_high {sg13g2_tiehi L_HI}
set scan_clock clk
set last_slice u_slice3
set slice_master tfa_slice

# reset and crossing synchronizers name their first flop stage1
set synchronizer_first_stage {stage1(_n)?\$}

# scan_en tree, cells from the leaves up within the libraries' fanout of 8
set scan_tree_fanout 8
set scan_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_trunk_cell sg13g2_buf_16

switch $level {
  slice {
    set place_density 0.60
  }
  top {
    set place_density 0.62

    # the scan_en trunk runs from the root in the west column along the slice
    # row's side of the north band
    set scan_trunk_bands {north_band}
    set scan_trunk_ends {east_column}
    set scan_trunk_inset 5.0
  }
}
