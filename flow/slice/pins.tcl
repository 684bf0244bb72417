source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/pins.tcl

open_stage 1_floorplan
set block [ord::get_db_block]

set die_right [um [[$block getDieArea] xMax]]

# logic starts east of the sram column
set logic_west 0.0
set srams [macros]
foreach sram $srams {
  set logic_west [expr {max($logic_west, [um [[$sram getBBox] xMax]])}]
}

# a pin channel lies between an MX sram and the nearest R0 sram above it
set channels {}
foreach lower $srams {
  if {[$lower getOrient] ne "MX"} {
    continue
  }
  set bottom [um [[$lower getBBox] yMax]]
  set top Inf
  foreach upper $srams {
    set edge [um [[$upper getBBox] yMin]]
    if {[$upper getOrient] eq "R0" && $edge > $bottom} {
      set top [expr {min($top, $edge)}]
    }
  }
  if {$top < Inf} {
    lappend channels [list $bottom $top]
  }
}
set channels [lsort -real -index 0 $channels]

proc region_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend ports $port
    }
  }
  return $ports
}

# event and configuration pins in one short span at the east end of the
# north edge, in bit order; the top's merge and configuration nodes sit over
# it, so their wires rise straight into the north band
set event_names {}
foreach pattern $event_pins {
  set group {}
  foreach port [get_ports $pattern] {
    lappend group [get_full_name $port]
  }
  lappend event_names {*}[lsort -dictionary $group]
}
set track_pitch [um [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitchX]]
set step [expr {$event_pin_tracks * $track_pitch}]
set span [expr {$step * [llength $event_names]}]
set span_west [expr {$die_right - $event_margin - $span}]
set die_top [um [[$block getDieArea] yMax]]
set x [expr {$span_west + $step / 2}]
foreach name $event_names {
  set track_x [expr {round($x / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track_x $die_top] \
    -pin_size $event_pin_size -force_to_die_boundary
  set x [expr {$x + $step}]
}

# dispatch pins between the control pins and the event span
set control_east [expr {$logic_west + $control_span}]
set_io_pin_constraint -pin_names [region_ports $control_pins] -region top:$logic_west-$control_east
set_io_pin_constraint -pin_names [region_ports $north_pins] -region top:$control_east-[expr {$span_west - $event_margin}]
set_io_pin_constraint -pin_names [region_ports $east_pins] -region right:*

# scan inputs enter the west edge through the pin channels, an equal share each
set west_ports {}
foreach port [region_ports $west_pins] {
  lappend west_ports [get_full_name $port]
}
set west_ports [lsort -dictionary $west_ports]
set share [expr {int(ceil(double([llength $west_ports]) / [llength $channels]))}]
foreach channel $channels {
  lassign $channel bottom top
  set names [lrange $west_ports 0 [expr {$share - 1}]]
  set west_ports [lrange $west_ports $share end]
  set_io_pin_constraint -pin_names [get_ports $names] -region left:$bottom-$top
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 2_pins
