set power_net VDD
set ground_net VSS
set rail_width 0.44

switch $level {
  slice {
    set strap_layer Metal5
    set strap_width 1.8
    set strap_pitch 20.0
    set supply_pin_layer TopMetal1
    set stripe_width 4.0
    set stripe_pitch 50.0
  }
  top {
    set region_stripe_layer TopMetal1
    set region_stripe_width 4.0
    set region_stripe_pitch 50.0

    # the grid generator drops a channel strap nearer than about 3.3 um to a slice
    set channel_stripe_spacing 3.3
    set supply_pin_layer TopMetal2
    set supply_strap_width 10.0
    set supply_strap_pitch 40.0
    set taps_per_rail 5
  }
}
