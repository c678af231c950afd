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

# The M5 straps of pdn.tcl (width 0.12, spacing 0.072, pitch 2.7, the
# first centred 0.3 um from the core's west edge) drop vias onto every SRAM M4 rail that
# they cross. The rails end 48 nm short of the pin edge and the pins are
# 24 nm deep, so a strap that crosses a rail's last 0.12 um puts the via's
# M4 within 40 nm of the pins (M4.S.2). A macro whose pin edge falls there
# steps west by the placement grid until it is clear.
set core_x0 [ord::dbu_to_microns [$core xMin]]
set strap_pitch 2.7
set strap_spans {{0.24 0.36} {0.432 0.552}}
set pin_clearance 0.12

proc pin_edge_clear {edge side} {
  global core_x0 strap_pitch strap_spans pin_clearance
  if {$side eq "east"} {
    set lo [expr {$edge - $pin_clearance}]
    set hi $edge
  } else {
    set lo $edge
    set hi [expr {$edge + $pin_clearance}]
  }
  set period [expr {int(floor(($lo - $core_x0) / $strap_pitch)) - 1}]
  for {set k $period} {$k <= $period + 2} {incr k} {
    foreach span $strap_spans {
      set s0 [expr {$core_x0 + $k * $strap_pitch + [lindex $span 0]}]
      set s1 [expr {$core_x0 + $k * $strap_pitch + [lindex $span 1]}]
      if {$s1 > $lo && $s0 < $hi} {
        return 0
      }
    }
  }
  return 1
}

proc clear_of_straps {x width orientation} {
  global grid_x
  for {set step 0} {$step < 8} {incr step} {
    set edge [expr {$orientation eq "MY" ? $x + $width : $x}]
    set side [expr {$orientation eq "MY" ? "east" : "west"}]
    if {[pin_edge_clear $edge $side]} {
      return $x
    }
    set x [expr {$x - $grid_x}]
  }
  error "floorplan: no strap-free pin edge near x $x"
}

# Each pair is a mirrored macro (pins east) and a plain one (pins west)
# facing each other across a channel that holds the bank datapath. Pairs
# stand back to back and are laid out from the east edge, where the last
# plain macro is flush with the core unless the straps move it. Pair 0 is
# the westmost, and macros are taken in name order, so the hash bank's pair
# is nearest the pins.
set x [expr {floor(($core_x1 - $width) / $grid_x) * $grid_x}]
for {set pair 2} {$pair >= 0} {incr pair -1} {
  set x [clear_of_straps $x $width R0]
  place_macro -macro_name [lindex $macros [expr {2 * $pair + 1}]] -location [list $x $y] -orientation R0
  set x [expr {floor(($x - $channel - $width) / $grid_x) * $grid_x}]
  set x [clear_of_straps $x $width MY]
  place_macro -macro_name [lindex $macros [expr {2 * $pair}]] -location [list $x $y] -orientation MY
  set x [expr {floor(($x - $width) / $grid_x) * $grid_x}]
}
