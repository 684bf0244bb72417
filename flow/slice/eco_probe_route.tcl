source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl

read_lefs
read_libraries slow
read_db $::env(PNR_DIR)/eco_probe_placed.odb
set block [ord::get_db_block]
apply_routing_settings

# every routed net is held: its wire is set aside and its shapes stand in as
# special wiring, which the routers keep clear of and never move, so only the
# nets that the patch touched are routed
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed [$net getName]
  }
}
puts "eco route: [llength $held] nets held, [llength $routed] nets to route"

global_route -congestion_report_file $reports/eco_probe_congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_probe_route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# the held wires go back unchanged
foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

set unrouted 0
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "eco route: $name has no wire"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco route: $unrouted nets left without wire"
}

with_output_to_variable check_log {detailed_route -check_only -output_drc $reports/eco_probe_check_drc.rpt}
if {![regexp {Number of violations = (\d+)} $check_log -> markers]} {
  error "the router's check printed no count of violations"
}
set antennas [check_antennas -report_file $reports/eco_probe_antennas.rpt]
puts "eco route: [llength $routed] nets routed, $markers router markers, $antennas antenna violations"

set channel [open $reports/eco_probe_route.txt w]
puts $channel "nets_held [llength $held]"
puts $channel "nets_routed [llength $routed]"
puts $channel "router_markers $markers"
puts $channel "antenna_violations $antennas"
close $channel

check_wiring
save_stage 11_eco
