# Fault case: one scan flop loses its scan input, which cuts its chain
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "cut the scan input of [$inst getName]"
    break
  }
}
