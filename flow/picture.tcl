# Picture of a level from its DEF, drawn offscreen

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# About a thousand pixels across the die's longer side
set box [[ord::get_db_block] getBBox]
set size [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
set resolution [expr {$size / 1000.0}]

# A placed level shows its cells and the M6 straps, a routed one its wires
# on the layers named in PICTURE_LAYERS as well.
set commands [list \
  "gui::fit" \
  "gui::set_display_controls * visible false" \
  "gui::set_display_controls Instances/* visible true" \
  "gui::set_display_controls Nets/Power visible true" \
  "gui::set_display_controls Nets/Ground visible true" \
  "gui::set_display_controls Layers/M6 visible true" \
  "gui::set_display_controls Misc/Instances/Pins visible true"]
if {[info exists ::env(PICTURE_LAYERS)]} {
  lappend commands "gui::set_display_controls Nets/Signal visible true" "gui::set_display_controls Nets/Clock visible true"
  foreach layer $::env(PICTURE_LAYERS) {
    lappend commands "gui::set_display_controls Layers/$layer visible true"
  }
}

# PICTURE_AREA draws only that part, in um, at 0.2 um a pixel. The viewer
# leaves out shapes smaller than a pixel, so the pool's strip of cells shows
# only this way.
if {[info exists ::env(PICTURE_AREA)]} {
  set resolution 0.2
  set area "-area {$::env(PICTURE_AREA)}"
} else {
  set area ""
}

# The drawing commands need the viewer, which runs them and closes again
lappend commands "save_image $area -resolution $resolution $::env(PICTURE_PNG)"
gui::show [join $commands "; "] false
