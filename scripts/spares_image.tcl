foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# placed cells and blocks only, so that the cluster marks stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# the marks are drawn later from DEF coordinates, so the picture must span exactly the die
save_image -area [ord::get_die_area] -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
