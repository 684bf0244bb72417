source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl

open_stage 7_place_detail
apply_routing_settings

set congestion_report $reports/8_route_global_congestion.rpt
file delete $congestion_report
with_output_to_variable route_log {
  global_route -congestion_report_file $congestion_report -allow_congestion -verbose
}
puts $route_log

# overflow in each region, from the congestion report; no report means no overflow
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> most_horizontal most_vertical total]} {
  error "no congestion total in the router's summary"
}
set block [ord::get_db_block]
set zones {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend zones [list [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach zone $zones {
  set overflow([lindex $zone 0]) 0
}
set overflow(elsewhere) 0
set listed 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set usage 0
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> value]} {
      set usage $value
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set home elsewhere
      foreach zone $zones {
        lassign $zone name left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set home $name
          break
        }
      }
      incr overflow($home) $usage
      incr listed $usage
    }
  }
  close $channel
}
if {$total > 0 && $listed == 0} {
  error "the router reports $total tracks of overflow but the congestion report lists none"
}

set channel [open $reports/8_route_global_overflow.txt w]
puts $channel "overflow_tracks_total $total"
puts $channel "overflow_most_horizontal $most_horizontal"
puts $channel "overflow_most_vertical $most_vertical"
foreach name [lsort [array names overflow]] {
  puts $channel "overflow_tracks_$name $overflow($name)"
}
close $channel
puts "global route overflow: $total tracks, by region: [array get overflow]"

estimate_parasitics -global_routing
report_timing_summary 8_route_global

save_stage 8_route_global
