source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/power.tcl

open_stage 3_scan_swap
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# slices repeat at one pitch, so every strap pattern below repeats with them
set slices {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] ne $export_sram} {
    lappend slices $inst
  }
}
set slices [lsort -command compare_names $slices]
set first [[lindex $slices 0] getBBox]
set second [[lindex $slices 1] getBBox]
set slice_pitch [um [expr {[$second xMin] - [$first xMin]}]]
set channel_left [expr {[um [$first xMax]] - $core_left}]
set channel [expr {[um [$second xMin]] - [um [$first xMax]]}]

# one vdd and one vss strap fill each channel, clear of the slices by the
# spacing; the offsets below place strap centres, and the count stops the
# pattern at the channels, since a copy of it in the west or east column only
# takes the logic's routing tracks with its via stacks
set channel_strap [expr {floor(($channel - 3 * $channel_stripe_spacing) / 2 * 100) / 100}]
set vdd_offset [expr {$channel_left + $channel_stripe_spacing + $channel_strap / 2}]
set vss_offset [expr {$vdd_offset + $channel_strap + $channel_stripe_spacing}]
set channel_count [expr {[llength $slices] - 1}]

# region stripes at a whole fraction of the slice pitch, centred between
# channels; the fraction nearest the set pitch that lands on the grid is taken
set grid [[ord::get_db_tech] getManufacturingGrid]
set pitch_steps [expr {round($slice_pitch * [$block getDefUnits] / $grid)}]
set ideal [expr {$slice_pitch / $region_stripe_pitch}]
set count 0
for {set offset 0} {$offset < $ideal / 2 && $count == 0} {incr offset} {
  foreach candidate [list [expr {round($ideal) + $offset}] [expr {round($ideal) - $offset}]] {
    if {$candidate > 0 && $pitch_steps % $candidate == 0} {
      set count $candidate
      break
    }
  }
}
if {$count == 0} {
  error "no whole fraction of the slice pitch [format %.3f $slice_pitch] um lands on the grid"
}
set stripe_pitch [expr {$slice_pitch / $count}]
set pair [expr {2 * $region_stripe_width + $channel_stripe_spacing}]
if {$stripe_pitch - $pair - $channel < 2 * $channel_stripe_spacing} {
  error "region stripes at [format %.2f $stripe_pitch] um leave no room for the channel straps"
}
set stripe_offset [expr {fmod($channel_left + $channel + ($stripe_pitch - $channel - $pair) / 2 \
  + $region_stripe_width / 2, $stripe_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $region_stripe_layer -width $region_stripe_width \
  -spacing $channel_stripe_spacing -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer $region_stripe_layer -width $channel_strap -pitch $slice_pitch \
  -offset $vdd_offset -number_of_straps $channel_count -nets $power_net
add_pdn_stripe -grid core -layer $region_stripe_layer -width $channel_strap -pitch $slice_pitch \
  -offset $vss_offset -number_of_straps $channel_count -nets $ground_net
add_pdn_stripe -grid core -layer $supply_pin_layer -width $supply_strap_width -pitch $supply_strap_pitch \
  -offset [expr {$supply_strap_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $region_stripe_layer]
add_pdn_connect -grid core -layers [list $region_stripe_layer $supply_pin_layer]

# slices are joined at their topmetal1 supply pins from the topmetal2 straps
define_pdn_grid -name slices -macro -instances [lmap slice $slices {regsub -all {[][\\]} [$slice getName] {\\&}}]
add_pdn_connect -grid slices -layers [list $region_stripe_layer $supply_pin_layer]

# the turned export buffer has its metal4 supply pins running east-west,
# so they are reached from the topmetal1 stripes above
define_pdn_grid -name export -macro -cells [list $export_sram] -grid_over_boundary
add_pdn_connect -grid export -layers [list Metal4 $region_stripe_layer]

pdngen

# the chip grid feeds each rail at taps spread along the north edge only
set topmost [dict create]
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} {
        continue
      }
      if {![dict exists $topmost $net] || [$box yMax] > [[dict get $topmost $net] yMax]} {
        dict set topmost $net $box
      }
    }
  }
}
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
set half [expr {[dbu $supply_strap_width] / 2}]
# tap centres on the manufacturing grid, so that the pin shapes' edges are too
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach net [list $power_net $ground_net] {
  set strap [dict get $topmost $net]
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType [[$block findNet $net] getSigType]
  $bterm setIoType INOUT
  for {set tap 0} {$tap < $taps_per_rail} {incr tap} {
    set x [expr {[$die xMin] + ([$die dx] * (2 * $tap + 1)) / (2 * $taps_per_rail)}]
    set x [expr {$x / $grid * $grid}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
    $pin setPlacementStatus FIRM
  }
}

foreach net [list $power_net $ground_net] {
  if {[check_power_grid -net $net -error_file $reports/power_$net.rpt] != 1} {
    error "the $net grid is not connected, see $reports/power_$net.rpt"
  }
}

save_stage 4_power
