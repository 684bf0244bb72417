source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl

open_stage 4_power
set_dont_use $dont_use_cells
apply_routing_settings

# fenced regions fill every row at the top, and the placer's own buffers
# would join none of them, so there it only places; repair follows in the
# detailed placement step, where new cells are taken into their regions
set options {}
if {[llength [[ord::get_db_block] getRegions]] > 0} {
  lappend options -keep_resize_below_overflow 0
}

# scan_en gets its own tree once its sinks are placed
[[[ord::get_db_block] findBTerm $scan_enable_port] getNet] setDoNotTouch 1
global_placement -timing_driven -routability_driven -density $place_density {*}$options
source $flow_dir/spares.tcl
source $flow_dir/scan_tree.tcl
apply_routing_settings

estimate_parasitics -placement
report_timing_summary 5_place_global

save_stage 5_place_global
