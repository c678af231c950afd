# Own trial of a power grid, for diagnosis only (no sign-off check): the
# grid of a routed database is taken off and built again from TRIAL_PDN,
# and the static drop on TRIAL_NET is solved with the power of each
# instance as a sign-off run gave it.
#
#   TRIAL_ODB    routed database
#   TRIAL_PDN    grid script (flow/emt_pool/pdn.tcl or a variant)
#   TRIAL_POWER  power/instances.tsv of a sign-off run (watts in column 6)
#   TRIAL_MACRO  pairs of master and milliwatts added to each instance of it
#   TRIAL_NET    VDD or VSS
#   TRIAL_OUT    stem of the voltage file
#
# Layer resistances are the database's. The supply is fed over the pins
# that the grid script makes, as in the flow.
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
}
source $::env(TRIAL_PDN)
pdngen

set watts {}
set file [open $::env(TRIAL_POWER)]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $file
# A report still being written lists only some instances. Fill and decap
# cells may be missing from a complete one.
set missing 0
set logic 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  incr logic
  if {![dict exists $watts [string map {\\ {}} [$inst getName]]]} {
    incr missing
  }
}
if {$missing > 0} {
  error "trial: $::env(TRIAL_POWER) lacks $missing of $logic instances"
}

set extra [dict create {*}$::env(TRIAL_MACRO)]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $watts $name]} { set power [dict get $watts $name] }
  set master [[$inst getMaster] getName]
  if {[dict exists $extra $master]} { set power [expr {$power + [dict get $extra $master] * 1e-3}] }
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    incr count
  }
}
puts "trial: power set on $count instances"
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $::env(TRIAL_NET) -voltage_file $::env(TRIAL_OUT).$::env(TRIAL_NET).voltage.csv
