# Picture of a placed level from its DEF, drawn offscreen

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1200 $::env(PICTURE_PNG)
