source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/power.tcl

open_stage 3_scan_swap

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# rails climb straight to the topmetal1 stripes, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $stripe_width -pitch $stripe_pitch \
  -offset [expr {$stripe_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# the srams' supply pins run upright on metal4, crossed by metal5 straps; metal5
# joins the topmetal1 stripes above, so the logic keeps metal5 for signals
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $supply_pin_layer]

pdngen

foreach net [list $power_net $ground_net] {
  if {[check_power_grid -net $net -error_file $reports/power_$net.rpt] != 1} {
    error "the $net grid is not connected, see $reports/power_$net.rpt"
  }
}

save_stage 4_power
