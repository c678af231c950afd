# Fault case for the scan shift: the thousandth scan flop loses its scan input, which cuts its chain
set count 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]] && [incr count] == 1000} {
    [$inst findITerm SI] disconnect
    puts "cut the scan input of [$inst getName]"
    break
  }
}
