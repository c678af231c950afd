# Bad input for check-pool-ir: the pool's grid with M7 straps every 21.6 um
# and M8 straps every 50 um. The grid of b7f9ddb, with 10.8 and 25 um, read
# 2.64% at sign-off there, but only 0.94% at the clock-gated design's power.
set file [open flow/emt_pool/pdn.tcl]
set text [read $file]
close $file
set sparse [string map {
  "-layer M7 -width 0.544 -spacing 0.544 -pitch 5.4" "-layer M7 -width 0.544 -spacing 0.544 -pitch 21.6"
  "-layer M8 -width 1.6 -spacing 1.6 -pitch 8.0" "-layer M8 -width 1.6 -spacing 1.6 -pitch 50.0"
} $text]
if {$sparse eq $text} {
  error "case: the grid's M7 and M8 straps were not found"
}
eval $sparse
