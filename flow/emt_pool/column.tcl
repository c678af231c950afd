# Place of the partition column, shared by the macro and pin scripts

set core [[ord::get_db_block] getCoreArea]
set row 0.27
set grid_x 0.432
set east_gap 6.0
set channel 10.0

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set part [[ord::get_db] findMaster emt_part]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
# u_part0 is the southernmost. The channels are whole rows just over 10 um,
# so that the pool's rows stay aligned between the partitions.
set part_pitch [expr {ceil(($part_height + $channel) / $row) * $row}]
set column_height [expr {7 * $part_pitch + $part_height}]
set part_x [expr {floor(($core_x1 - $east_gap - $part_width) / $grid_x) * $grid_x}]
set part_y0 [expr {$core_y0 + round(($core_y1 - $core_y0 - $column_height) / 2 / $row) * $row}]
