# Partition outline from the synthesized area

set target_utilization 0.53
set core_height 99.36
set margin 0.54

# Flops are counted at the size of their scan twin, since they are swapped
# right after the floorplan and the target holds for the placed partition.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$master getName] -> size suffix]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_$suffix]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set core_width [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]

# Snap the width to whole placement sites
set site_width 0.054
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $target_utilization}]]
