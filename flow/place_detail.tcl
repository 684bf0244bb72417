source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl

open_stage 6_scan_stitch
set_dont_use $dont_use_cells
apply_routing_settings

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
