# Fault case for the cell mix: one SRAM of the partition is gone, so the pool has 46 macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    puts "removed [$inst getName]"
    odb::dbInst_destroy $inst
    break
  }
}
