# Fault case: the VDD straps on M5 removed, which cuts the rails off the M6 pins
set net [$block findNet VDD]
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $wire
    }
  }
}
