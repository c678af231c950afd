# Fault case: the last key-store SRAM moved half over its neighbour
set moved [$block findInst {u_key.g_sram[3].u_sram.u_macro}]
set still [[$block findInst {u_key.g_sram[2].u_sram.u_macro}] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {([$still xMin] + [$still xMax]) / 2}] [$still yMin]
$moved setPlacementStatus FIRM
