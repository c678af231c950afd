# Flight of the clock controller's select to its muxes and gates over the flat pool

source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built $::env(CHECK_CLOCK_TREE_BUILT)
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_PART_DERATES)
set_propagated_clock [all_clocks]

# Arrival of one edge of clk at a pin, in ps, or empty where it has none
proc arrival {pin clock_edge transition column} {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  set pattern "\\([string map {^ \\^} $clock_edge]\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  set value [set ${transition}_$column]
  if {$value eq "---"} {
    return ""
  }
  if {![string is double -strict $value]} {
    error "unparsed arrival of $clock_edge at $pin: $text"
  }
  return $value
}

proc late_arrival {pin clock_edge} {
  set values {}
  foreach transition {rise fall} {
    set value [arrival $pin $clock_edge $transition late]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

proc required {value what} {
  if {$value eq ""} {
    error "no arrival of clk at $what"
  }
  return $value
}

set clock [get_clocks clk]
set period [get_property $clock period]
lassign [$clock waveform] rise_time fall_time
set fall_time [sta::time_sta_ui $fall_time]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

set flop [get_cells -quiet u_clock_ctrl.shift_select_q*]
if {[llength $flop] != 1 || ![string match "DFFL*" [get_property $flop ref_name]]} {
  error "shift_select_q is not one falling-edge flop"
}
set flop_name [get_full_name $flop]
set flop_clock [required [arrival $flop_name/CLK "clk v" fall late] $flop_name/CLK]
puts [format "SELECT %s %s clock %s/CLK %.1f" $mode $corner $flop_name [expr {$flop_clock - $fall_time}]]

# Switch points under u_clock_ctrl: the pins that the select reaches, and the
# clock input whose rise at F+4 must find them settled. The ring gate's clock
# comes through the ring mux, so the mux's shift input stands for it.
set switches {
  u_shift_mux0 {u_select_inv/A u_and_or/B2 u_and_or/A2} u_shift_mux0.u_and_or/A1
  u_group_mux1 {u_select_inv/A u_and_or/B2 u_and_or/A2} u_group_mux1.u_and_or/A1
  u_group_mux2 {u_select_inv/A u_and_or/B2 u_and_or/A2} u_group_mux2.u_and_or/A1
  u_group_mux3 {u_select_inv/A u_and_or/B2 u_and_or/A2} u_group_mux3.u_and_or/A1
  u_core_gate {u_cell/SE} u_core_gate.u_cell/CLK
  u_ring_mux {u_select_inv/A u_and_or/B2 u_and_or/A2} u_ring_mux.u_and_or/B1
  u_ring_gate {u_cell/SE} u_ring_mux.u_and_or/B1
}

# Rise of clk at each clock input after F+3.5, under the mode's own case analysis
set clock_rise {}
foreach {switch pins clock_input} $switches {
  set early [required [arrival u_clock_ctrl.$clock_input "clk ^" rise early] u_clock_ctrl.$clock_input]
  dict set clock_rise $switch [expr {$period + $early - $fall_time}]
}

# The mode holds every select and test enable by case analysis. It is taken
# off here, or the timer never propagates the select's switch at F+3.5.
set held {}
foreach {switch pins clock_input} $switches {
  foreach pin $pins {
    if {[get_pins -quiet u_clock_ctrl.$switch.$pin] eq ""} {
      error "no pin u_clock_ctrl.$switch.$pin"
    }
    if {$pin ne "u_and_or/A2"} {
      lappend held u_clock_ctrl.$switch.$pin
    }
  }
}
unset_case_analysis [get_pins $held]

# Flight from the falling clk edge at the pin, clock arrival included, to
# the latest pin of each switch point, the later of the select's rise and fall
set failed 0
set ring_flight 0.0
foreach {switch pins clock_input} $switches {
  set flight ""
  foreach pin $pins {
    set late [required [late_arrival u_clock_ctrl.$switch.$pin "clk v"] u_clock_ctrl.$switch.$pin]
    set late [expr {$late - $fall_time}]
    puts [format "SELECT %s %s pin u_clock_ctrl.%s.%s %.1f" $mode $corner $switch $pin $late]
    if {$flight eq "" || $late > $flight} {
      set flight $late
    }
  }
  # A select still high when that rise arrives passes the first capture
  # pulse late and short through a mux, or lets a gate pass a pulse that its
  # sequencer did not allow.
  set rise [dict get $clock_rise $switch]
  set verdict pass
  if {$flight > $rise} {
    set verdict FAIL
    set failed 1
  }
  puts [format "SELECT %s %s %s flight %.1f clk_rise %.1f margin %.1f %s" \
    $mode $corner $switch $flight $rise [expr {$rise - $flight}] $verdict]
  if {[string match u_ring_* $switch]} {
    set ring_flight [expr {max($ring_flight, $flight)}]
  }
}

# Cells from the flop to the ring mux's select
set pin u_clock_ctrl.u_ring_mux.u_and_or/B2
while 1 {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set late [required [late_arrival [get_full_name $driver] "clk v"] [get_full_name $driver]]
  puts [format "SELECT %s %s trace %s %s %.1f" $mode $corner [get_full_name $driver] \
    [get_property $cell ref_name] [expr {$late - $fall_time}]]
  if {[get_full_name $cell] eq $flop_name} {
    break
  }
  set pin ""
  set latest ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set late [late_arrival [get_full_name $input] "clk v"]
    if {$late ne "" && ($latest eq "" || $late > $latest)} {
      set latest $late
      set pin [get_full_name $input]
    }
  }
  if {$pin eq ""} {
    error "trace of the ring select lost at [get_full_name $cell]"
  }
}

# Tester rule: the first ring_clk rise after the switch no earlier than F+N
set rule_edge $::env(CHECK_RING_EDGE)
set rule_margin $::env(CHECK_RING_MARGIN)
set left [expr {($rule_edge - 3.5) * $period - $rule_margin}]
set verdict pass
if {$ring_flight > $left} {
  set verdict FAIL
  set failed 1
}
puts [format "RING %s %s flight %.1f earliest F+%.2f rule F+%s margin %s left %.1f %s" \
  $mode $corner $ring_flight [expr {3.5 + $ring_flight / $period}] $rule_edge $rule_margin $left $verdict]
if {$failed} {
  error "select flight: limits missed at the $corner corner"
}
