# Pin sides: functions on the west edge, scan data on the east edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set functional {}
set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match "scan_in*" $name]} {
    lappend scan_in $name
  } elseif {[string match "scan_out*" $name]} {
    lappend scan_out $name
  } else {
    lappend functional $name
  }
}

set_io_pin_constraint -region left:* -pin_names $functional

# The SRAM row covers the middle of the east edge, so scan pins use the
# strips below and above it.
set strip 7.0
set_io_pin_constraint -region [format "right:%.2f-%.2f" $core_y0 [expr {$core_y0 + $strip}]] -pin_names $scan_in
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_y1 - $strip}] $core_y1] -pin_names $scan_out
