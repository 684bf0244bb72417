source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl

set ::clock_tree_built 1
open_scenes 11_eco
set block [ord::get_db_block]

with_output_to_variable check_log {detailed_route -check_only -output_drc $reports/12_final_drc.rpt}
puts $check_log
if {![regexp {Number of violations = (\d+)} $check_log -> router_markers]} {
  error "the router's check printed no count of violations"
}
set antenna_count [check_antennas -report_file $reports/12_final_antennas.rpt]
set wiring_faults [check_wiring]
check_placement -verbose -report_file_name $reports/12_final_placement.rpt

# the database and its DEF are written before extraction
save_stage 12_final
file copy -force $::env(PNR_DIR)/12_final.def $::env(PNR_DIR)/final.def
file copy -force $::env(PNR_DIR)/12_final.odb $::env(PNR_DIR)/final.odb
write_verilog $::env(PNR_DIR)/final.v

extract_corner_parasitics $::env(PNR_DIR)/spef
report_scene_timing 12_final

# the top's domains against each other on the routed trees
if {$level eq "top"} {
  source $flow_dir/settings/cts.tcl
  source $flow_dir/top/clock_balance.tcl
  foreach miss [report_clock_balance $reports/12_final_balance.txt] {
    puts "clock balance: MISS $miss"
  }
}

# cell area without fill, and the share of it that hold repair added
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set clock_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_count
  }
}

set channel [open $reports/12_final_summary.txt w]
puts $channel "router_markers $router_markers"
puts $channel "antenna_violations $antenna_count"
puts $channel "wiring_faults $wiring_faults"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel "hold_buffers $hold_count"
puts $channel [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $channel [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts $channel "clock_buffers $clock_count"
close $channel
puts "final: $router_markers router markers, $antenna_count antenna violations, $wiring_faults wiring faults, $hold_count hold buffers"

foreach scene [scene_names] {
  report_clock_latency -scenes $scene -digits 3 >> $reports/12_final_clocks.rpt
}

# mean, earliest and latest register insertion at each corner, which the
# parent level balances its trunks against
set channel [open $reports/12_final_insertion.txt w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach corner [dict keys $corners] {
    set times [register_insertion $clock func_$corner]
    if {[llength $times] == 0} {
      continue
    }
    puts $channel [format "%s %s registers %d mean_ns %.4f earliest_ns %.4f latest_ns %.4f" $clock $corner \
      [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $channel
