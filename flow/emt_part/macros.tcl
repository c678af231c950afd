# SRAM row along the east edge, in three pairs facing across their channels

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel 20.0
set grid_x 0.432
set grid_y 2.16

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 6} {
  error "floorplan: expected six fakeram_256x128, found [llength $macros]"
}

set master [[ord::get_db] findMaster fakeram_256x128]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Centre the row vertically, on the grid that keeps M4 pins on track
set y [expr {round(($core_y0 + $core_y1 - $height) / 2 / $grid_y) * $grid_y}]

# Each pair is a mirrored macro (pins east) and a plain one (pins west)
# facing each other across a channel that holds the bank datapath. Pairs
# stand back to back and are laid out from the east edge, where the last
# plain macro is flush with the core. Pair 0 is the westmost, and macros are
# taken in name order, so the hash bank's pair is nearest the pins.
set x [expr {floor(($core_x1 - $width) / $grid_x) * $grid_x}]
for {set pair 2} {$pair >= 0} {incr pair -1} {
  place_macro -macro_name [lindex $macros [expr {2 * $pair + 1}]] -location [list $x $y] -orientation R0
  set x [expr {floor(($x - $channel - $width) / $grid_x) * $grid_x}]
  place_macro -macro_name [lindex $macros [expr {2 * $pair}]] -location [list $x $y] -orientation MY
  set x [expr {floor(($x - $width) / $grid_x) * $grid_x}]
}
