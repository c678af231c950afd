# Pin sides: ports west at mid-height, ring south, partition scan east beside each partition

set block [ord::get_db_block]
source [file join [file dirname [info script]] column.tcl]
set middle [expr {($core_y0 + $core_y1) / 2}]
set strip_width 60.0

set west {}
set south {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match "ring_*" $name]} {
    lappend south $name
  } elseif {$name ne "clk" && ![string match "pscan_*" $name]} {
    lappend west $name
  }
}
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle - 150}] [expr {$middle + 150}]] -pin_names $west

# The clock enters at the column's mid-height, where its trunks start
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle - 2}] [expr {$middle + 2}]] -pin_names clk
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 2.0 $strip_width] -pin_names $south

# Each partition's scan inputs are low on its east edge and its outputs
# high, so the pool's pins sit level with them. The partitions are not placed
# yet when this runs, so their rows come from the column's plan.
for {set index 0} {$index < 8} {incr index} {
  set y0 [expr {$part_y0 + $index * $part_pitch}]
  set y1 [expr {$y0 + $part_height}]
  set inputs {}
  set outputs {}
  for {set bit [expr {24 * $index}]} {$bit < 24 * $index + 24} {incr bit} {
    lappend inputs "pscan_in\[$bit\]"
    lappend outputs "pscan_out\[$bit\]"
  }
  set_io_pin_constraint -region [format "right:%.2f-%.2f" $y0 [expr {$y0 + 10}]] -pin_names $inputs
  set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$y1 - 10}] $y1] -pin_names $outputs
}
