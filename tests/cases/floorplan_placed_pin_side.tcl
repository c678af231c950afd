# Fault case: the first scan input moved from the east edge to the west edge
set pin [lindex [[$block findBTerm {scan_in[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [[$block getDieArea] xMin] $y [expr {[[$block getDieArea] xMin] + $width}] [expr {$y + $height}]
