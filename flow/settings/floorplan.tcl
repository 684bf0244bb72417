set site CoreSite
set die_margin 10.0
set tie_ports {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# the outline fixed at RTL freeze, from the final databases at the utilization
# targets; the regions are sized from the cell area only where it has no entry
set outline_file [file join [file dirname [info script]] outline.txt]

switch $level {
  slice {
    set utilization 0.52
    set macro_halo 6.0
    set pin_channel 80.0
    set mouth_depth 30.0
    set pair_gap 4.0
  }
  top {
    set utilization 0.55
    set channel_width 30.0
    set macro_halo 6.0
    set export_sram RM_IHPSG13_1P_256x64_c2_bm_bist
    set export_orientation R270

    # region name, instance patterns, least size in microns and its reason
    set regions {
      north_band  {u_ingress* u_crossbar* u_gearbox* u_merge* u_cfg*} 0 {}
      west_column {u_clock_ctrl* u_ahb* u_regs* u_timebase*}   0  {}
      east_column {u_export*}                                  0  {}
    }
    set default_region west_column
  }
}
