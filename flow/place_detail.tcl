source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl

open_stage 6_scan_stitch
set_dont_use $dont_use_cells
apply_routing_settings

# every port that switches meets a buffer of its own before any logic, and
# later repairs keep it; inputs held by case analysis get theirs by hand
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_nets [lmap clock [all_clocks] {get_full_name [get_nets -of_objects [lindex [get_property $clock sources] 0]]}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $clock_nets} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup

if {[llength [[ord::get_db_block] getRegions]] > 0} {
  adopt_into_regions
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/7_place_detail_placement.rpt

estimate_parasitics -placement
report_timing_summary 7_place_detail
report_design_area

save_stage 7_place_detail
write_verilog $::env(PNR_DIR)/7_place_detail.v
