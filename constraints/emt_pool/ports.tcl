# Port drivers, loads and budgets
#
# The mode file names the clock of each interface: lookup_clock, ring_port_clock
# and scan_clocks (one for each group, the top's own chains with group 0), and
# the scan budgets scan_in_min, scan_in_max and scan_out_max.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {lkp0_* lkp1_* ring_in_* scan_in* pscan_in*}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Reference register of each interface's budget. A flat timing run of both
# levels defines its own, so that the budgets count from the pool's own
# registers as they do with the partitions as blocks.
if {[info procs port_reference] eq ""} {
  proc port_reference {clock} {
    at_mean_arrival $clock
  }
}

# Lookup and result ports
set outside [port_reference $lookup_clock]
set lookup_inputs [get_ports -filter "direction == input" {lkp0_* lkp1_*}]
set lookup_outputs [get_ports -filter "direction == output" {lkp0_* lkp1_* res0_* res1_*}]
set_input_delay {*}$outside -max 410 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max 410 $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# Register ring
set outside [port_reference $ring_port_clock]
set_input_delay {*}$outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Scan data by stagger group, partition P on bits 24P to 24P+23
for {set group 0} {$group < 4} {incr group} {
  set outside [port_reference [lindex $scan_clocks $group]]
  set inputs {}
  set outputs {}
  for {set bit [expr {48 * $group}]} {$bit < 48 * $group + 48} {incr bit} {
    lappend inputs "pscan_in\[$bit\]"
    lappend outputs "pscan_out\[$bit\]"
  }
  if {$group == 0} {
    lappend inputs scan_in*
    lappend outputs scan_out*
  }
  set_input_delay {*}$outside -max $scan_in_max [get_ports $inputs]
  set_input_delay {*}$outside -min $scan_in_min [get_ports $inputs]
  set_output_delay {*}$outside -max $scan_out_max [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}
