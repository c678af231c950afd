# Partitions in one column at the east, register files at mid-height of the strip

set block [ord::get_db_block]
source [file join [file dirname [info script]] column.tcl]

# Each partition faces the strip with its west edge, where its functional pins are
for {set index 0} {$index < 8} {incr index} {
  set y [expr {$part_y0 + $index * $part_pitch}]
  place_macro -macro_name u_part$index -location [list $part_x $y] -orientation R0
}

# Register files: one column per port, three high, centred on the die's
# mid-height and on the strip, pins to the west
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend files [$inst getName]
  }
}
set files [lsort -dictionary $files]
if {[llength $files] != 6} {
  error "floorplan: expected six fakeregfile_64x64, found [llength $files]"
}
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set file_width [ord::dbu_to_microns [$regfile getWidth]]
set file_height [ord::dbu_to_microns [$regfile getHeight]]
set gap 6.0
set stack [expr {3 * $file_height + 2 * $gap}]
set strip_x1 $part_x
set column_x0 [expr {$core_x0 + ($strip_x1 - $core_x0) / 3 - $file_width / 2}]
set column_x1 [expr {$core_x0 + 2 * ($strip_x1 - $core_x0) / 3 - $file_width / 2}]
set stack_y [expr {($core_y0 + $core_y1 - $stack) / 2}]
foreach name $files index {0 1 2 3 4 5} {
  set column_x [expr {$index < 3 ? $column_x0 : $column_x1}]
  set fx [expr {round($column_x / $grid_x) * $grid_x}]
  set fy [expr {round(($stack_y + ($index % 3) * ($file_height + $gap)) / 2.16) * 2.16}]
  place_macro -macro_name $name -location [list $fx $fy] -orientation R0
}
