source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/pins.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]

# descriptor links on the north edge in port order, each spread evenly over
# its own quarter in bit order, so that its ingress unit settles under it
# rather than under a cluster of pins that place_pins packs near the centre
set die_top [um [$die yMax]]
set track_pitch [um [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitchX]]
set share [expr {($die_right - $die_left) / [llength $port_groups]}]
set left $die_left
foreach port_prefix $port_groups {
  set names [list ${port_prefix}_valid ${port_prefix}_ready]
  set data_names {}
  foreach port [get_ports ${port_prefix}_data*] {
    lappend data_names [get_full_name $port]
  }
  lappend names {*}[lsort -dictionary $data_names]

  set step [expr {$share / [llength $names]}]
  set x [expr {$left + $step / 2}]
  foreach name $names {
    set track_x [expr {round($x / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track_x $die_top] \
      -pin_size $desc_pin_size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  set left [expr {$left + $share}]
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
