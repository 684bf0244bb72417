source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/pins.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]

# descriptor links on the north edge in port order, one quarter each
set share [expr {($die_right - $die_left) / [llength $port_groups]}]
set left $die_left
foreach pattern $port_groups {
  set right [expr {$left + $share}]
  set_io_pin_constraint -pin_names [get_ports $pattern] -region top:$left-$right
  set left $right
}

# export link at the east end of the south edge, over the export column
set east_column [$block findRegion east_column]
set export_left [um [[lindex [$east_column getBoundaries] 0] xMin]]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$export_left-$die_right

set west_ports {}
foreach pattern $west_pins {
  foreach port [get_ports $pattern] {
    lappend west_ports $port
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 2_pins
