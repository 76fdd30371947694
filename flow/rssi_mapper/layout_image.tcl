foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and blocks only; the grid would hide them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# without -area the image comes out empty in an offscreen session
set die [ord::get_die_area]
save_image -area $die -width 2400 $::env(IMAGE_PNG)
