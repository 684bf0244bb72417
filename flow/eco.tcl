source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/cts.tcl

set ::clock_tree_built 1
open_scenes 10_route
keep_sram_hold_margin
keep_port_hold_margin
set_dont_use $dont_use_cells
apply_routing_settings
set block [ord::get_db_block]

proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

# sram outputs carry a capacitance limit that no load can meet, so only the
# limits at the cells' own pins decide whether a repair is due
proc limit_violations {} {
  with_output_to_variable output {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set count 0
  foreach line [split $output \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

proc violations {} {
  set setup Inf
  set hold Inf
  foreach scene [scene_names] {
    set setup [expr {min($setup, [sta::worst_slack -max -scene $scene])}]
    set hold [expr {min($hold, [sta::worst_slack -min -scene $scene])}]
  }
  return [dict create setup_ns [format %.3f $setup] hold_ns [format %.3f $hold] limits [limit_violations]]
}

# each net by its pins, to find the nets that the repair touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

extract_corner_parasitics $::env(PNR_DIR)/eco_parasitics
report_scene_timing 11_eco_before
set before [violations]
set cells_before [logic_cells]
puts "eco: before repair $before"

set repaired 0
if {[dict get $before setup_ns] < 0 || [dict get $before hold_ns] < $eco_hold_floor
    || [dict get $before limits] > 0} {
  set old_pins [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_setup_in_link_budgets func
  repair_timing -hold -hold_margin $hold_margin
  legalize
  check_placement -verbose -report_file_name $reports/11_eco_placement.rpt

  # wires of every net whose pins changed or moved are routed anew
  set new_pins [net_pins]
  set touched 0
  dict for {name pins} $new_pins {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  global_route -end_incremental
  puts "eco: $touched nets routed again"

  set_thread_count $route_threads
  detailed_route -output_drc $reports/11_eco_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
  filler_placement $fill_cells
  global_connect
  set repaired 1

  extract_corner_parasitics $::env(PNR_DIR)/eco_parasitics
}
report_scene_timing 11_eco
set after [violations]
puts "eco: after repair $after"

set channel [open $reports/11_eco.txt w]
puts $channel "repaired $repaired"
puts $channel "cells_added [expr {[logic_cells] - $cells_before}]"
foreach {key value} $before {
  puts $channel [format "before_%s %s" $key $value]
}
foreach {key value} $after {
  puts $channel [format "after_%s %s" $key $value]
}
close $channel

check_antennas -report_file $reports/11_eco_antennas.rpt
check_wiring
save_stage 11_eco
