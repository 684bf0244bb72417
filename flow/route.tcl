source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/cts.tcl

set ::clock_tree_built 1
open_scenes 9_cts
keep_sram_hold_margin
keep_port_hold_margin
set_dont_use $dont_use_cells
apply_routing_settings
set block [ord::get_db_block]

# a hardened slice's abstract has no gate area on its inputs, so antenna repair
# can't see the gates behind them; each net into a slice gets a diode just
# outside the slice edge next to its pin
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  set clearance [dbu [expr {$macro_halo + 1.0}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set gaps [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] slice_diode_[incr diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
  }
}
if {$diodes > 0} {
  global_connect
  legalize
  puts "slice inputs: $diodes antenna diodes"
}

set congestion_report $reports/10_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
report_scene_timing 10_route_global

# long nets that the placement estimate did not foresee are repaired on the
# global routes, before the detailed router spends time on them
global_route -start_incremental
repair_design
repair_setup_in_link_budgets func
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_scene_timing 10_route_global_repaired

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/10_route_antennas_global.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/10_route_placement.rpt

set_thread_count $route_threads
detailed_route -output_drc $reports/10_route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

set channel [open $reports/10_route_summary.txt w]
puts $channel "antenna_violations [check_antennas -report_file $reports/10_route_antennas.rpt]"
puts $channel "wiring_faults [check_wiring]"
close $channel
save_stage 10_route
