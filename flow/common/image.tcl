foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# a width in pixels keeps a routed layout's picture small
if {[info exists ::env(IMAGE_WIDTH)]} {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} else {
  save_image -resolution 1.0 $::env(IMAGE)
}
