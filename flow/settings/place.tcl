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

# spare cells: kind, cell and count of a group and of a select-row segment;
# a group has four ties, since its 30 free inputs meet the fanout limit of 8
set spare_group_contents {
  inv sg13g2_inv_2 2 nand sg13g2_nand2_2 2 nor sg13g2_nor2_2 2 and sg13g2_and2_2 1 or sg13g2_or2_2 1
  xor sg13g2_xor2_1 1 xnor sg13g2_xnor2_1 1 mux sg13g2_mux2_2 1 aoi sg13g2_a21oi_2 1 oai sg13g2_o21ai_1 1
  buf sg13g2_buf_4 1 flop sg13g2_sdfrbpq_1 2 tie sg13g2_tielo 4
}
set spare_row_contents {mux sg13g2_mux2_2 6 buf sg13g2_buf_4 2 tie sg13g2_tielo 3}
set spare_tie_fanout 8
set spare_window 30.0
set spare_reach 40.0

switch $level {
  slice {
    set place_density 0.60

    # spare grid columns and rows over the logic column, a channel's group
    # this far along from its west end, and the select rows among the loop
    set spare_grid {3 4}
    set spare_channel_place 0.38
    set spare_loop_registers {^u_(merge\.fwd_record|classify\.merge_record)[^a-z_]}
    set spare_row_segments 16
  }
  top {
    set place_density 0.62

    # spare groups along the north band, and their heights up each column
    set spare_band_groups 46
    set spare_column_places {0.2 0.65}

    # the scan_en trunk runs from the root in the west column along the slice
    # row's side of the north band
    set scan_trunk_bands {north_band}
    set scan_trunk_ends {east_column}
    set scan_trunk_inset 5.0

    # the slice's constraints leave the top 30% of the period on each link, less the 0.25 ns allowed
    # between the levels' insertion, and repair holds every slice output and the inputs that logic or a
    # long wire feeds to it, since the other inputs leave a register beside the pin
    set link_budget_outputs {u_slice*/seg_ready u_slice*/evt_valid u_slice*/evt_data* u_slice*/cfg_ack
      u_slice*/cfg_rdata* u_slice*/init_done}
    set link_budget_inputs {u_slice*/rst_n u_slice*/evt_ready}
    set link_budget_delay [expr {0.3 * 8.695 - 0.25}]
  }
}
