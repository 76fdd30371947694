foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and blocks only; the grid would hide them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# routed: signal and clock wires as well, still without the grid
if {$::env(IMAGE_ROUTED) ne ""} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# without -area the image comes out empty in an offscreen session
set die [ord::get_die_area]
save_image -area $die -width 2400 $::env(IMAGE_PNG)
