foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
set layers {Metal1 TopMetal1}
if {[info exists ::env(IMAGE_LAYERS)]} {
  set layers $::env(IMAGE_LAYERS)
}
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
