# After the tree: tap the macro clock pins, time against the built tree, repair

set block [ord::get_db_block]
set lead $::env(TAP_LEAD)
set scene $::env(TAP_SCENE)
# With TAP_PLACE = tree, a feed buffer beside the tapped tree cell drives the
# wire to the tap buffer, so the tree carries one small input per tap.
set tap_place [expr {[info exists ::env(TAP_PLACE)] ? $::env(TAP_PLACE) : "macro"}]
set tap_rounds [expr {[info exists ::env(TAP_ROUNDS)] ? $::env(TAP_ROUNDS) : 2}]
set tap_tolerance [expr {[info exists ::env(TAP_TOLERANCE)] ? $::env(TAP_TOLERANCE) : ""}]
set tap_tries [expr {[info exists ::env(TAP_TRIES)] ? $::env(TAP_TRIES) : 12}]
set wide_miss [expr {$tap_tolerance ne "" ? $tap_tolerance : 15}]

# Clock arrival of a rising edge at a pin, midway between early and late
proc clock_rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string trim $line] -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Mean clock arrival of the registers that launch into a macro. The clock
# pins are left out, since behind a clock gate they would bring in the
# registers of the gate's enable.
proc launch_mean {name scene} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $::env(TAP_MACRO_PINS)} {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[string first / [get_full_name $start]] < 0} {
      continue
    }
    set arrival [clock_rise_arrival $start $scene]
    if {$arrival ne ""} {
      lappend launch $arrival
    }
  }
  if {[llength $launch] == 0} {
    error "clock taps: no launching register found for $name"
  }
  return [list [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}] [llength $launch]]
}

# Of the feed points that land within the tolerance, the one with the
# shortest wire is taken. The router puts long clock wires partly on M6, so
# a feed wire of 100 um comes out up to 10 ps faster than estimated here.
proc feed_cost {miss length tolerance} {
  if {$tolerance eq "" || $miss > $tolerance} {
    return $miss
  }
  return [expr {$tolerance * $length / 1000.0}]
}

estimate_parasitics -placement

# A level's own step on the built tree, before the macros are tapped
if {[info exists ::env(TREE_TCL)]} {
  source $::env(TREE_TCL)
}

# Tap points: the inputs of tree cells that pass a rising edge, with their
# arrival and place. A macro's buffer joins the net there, so the wire that
# it adds to the tree stays short. A clock gate's input is a tap point too,
# while the gated net below it is not.
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    lassign {A Y} input_name output_name
  } elseif {[regexp {^ICG} $master]} {
    lassign {CLK GCLK} input_name output_name
  } else {
    continue
  }
  set output [get_pins [$inst getName]/$output_name]
  if {[llength $output] == 0 || ![sta::is_clock $output]} {
    continue
  }
  set input [$inst findITerm $input_name]
  set arrival [clock_rise_arrival [get_pins [$inst getName]/$input_name] $scene]
  # Nets that a level keeps as built, such as the pool's trunks, take no tap
  if {$arrival ne "" && [$input getNet] ne "NULL" && ![[$input getNet] isDoNotTouch]} {
    lassign [$inst getLocation] x y
    lappend taps [list [$input getNet] $arrival $x $y]
  }
}
puts "clock taps: [llength $taps] tap points on the tree"

# Each macro clock pin gets a buffer of its own just outside the pin edge,
# so the pin's load stays off the tree.
set tap_master [[ord::get_db] findMaster $::env(TAP_BUFFER)]
set tap_buffers {}
# A macro may be tapped only from the tree of its own clock net. At the pool
# other trees reach the same arrival, such as the controller's on clk
# itself, which the gate and the shift mux do not switch.
proc downstream_nets {net} {
  set found [dict create [$net getName] 1]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $found [$next getName]]} {
        dict set found [$next getName] 1
        lappend nets $next
      }
    }
  }
  return $found
}

foreach entry $::macro_clock_pins {
  lassign $entry name pin_name net_name gate_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set offset [ord::microns_to_dbu 3.0]
  set master $tap_master
  if {$gate_name ne ""} {
    set master [[ord::get_db] findMaster $::env(TAP_GATE_CELL)]
  }
  if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
    set bx [expr {[$macro_box xMin] - $offset - [$master getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + $offset}]
  }
  # A macro's own clock gate takes the tap buffer's place and size
  if {$gate_name ne ""} {
    set buffer [$block findInst $gate_name]
    $buffer swapMaster $master
    set input_pin CLK
  } else {
    set buffer [odb::dbInst_create $block $tap_master "${name}_${pin_name}_tap"]
    set pin_net [odb::dbNet_create $block "${name}_${pin_name}_tapped"]
    $pin_net setSigType CLOCK
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    set input_pin A
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  set input_cell $buffer
  if {$tap_place eq "tree"} {
    set input_cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TAP_FEED_BUFFER)] "${name}_${pin_name}_feed"]
    $input_cell setLocation $bx $py
    $input_cell setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block "${name}_${pin_name}_fed"]
    $feed_net setSigType CLOCK
    [$input_cell findITerm Y] connect $feed_net
    [$buffer findITerm $input_pin] connect $feed_net
    set input_pin A
  }
  lappend tap_buffers [list $name $pin_name $input_cell $bx $py [downstream_nets [$block findNet $net_name]] $buffer $input_pin]
}

# The buffer's input goes on the tree net that brings the pin nearest to the
# mean arrival of the registers that launch into the macro, less the lead.
# Of the tap points within TAP_REACH, twelve (TAP_TRIES) are tried and timed
# in turn, each picked by its arrival and the delay that the last try added,
# and twice the reach is searched where none comes within 15 ps
# (TAP_TOLERANCE where set). Points more than 100 ps ahead are left out,
# since a tap near the root moves the whole tree. A second round picks again
# once every tap has loaded the tree (TAP_ROUNDS rounds in all).
#
# With TAP_TOLERANCE, the rounds after the first keep a tap that lands within
# it of its target, all others connected, and pick again only those that miss.
for {set round 0} {$round < $tap_rounds} {incr round} {
  foreach tap_buffer $tap_buffers {
    lassign $tap_buffer name pin_name input_cell bx py allowed buffer input_pin
    set buffer_input [$input_cell findITerm $input_pin]
    if {$round > 0 && $tap_tolerance ne ""} {
      estimate_parasitics -placement
      lassign [launch_mean $name $scene] mean count
      set arrival [clock_rise_arrival [get_pins $name/$pin_name] $scene]
      if {abs($arrival - ($mean - $lead)) <= $tap_tolerance} {
        puts [format "clock taps: round %d, %s/%s kept, %.1f ps against launch mean %.1f ps" \
          $round $name $pin_name $arrival $mean]
        continue
      }
      lassign [$input_cell getLocation] x y
      set cost [expr {abs($arrival - ($mean - $lead))}]
      if {$tap_place eq "tree"} {
        set cost [feed_cost $cost [ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $py)}]] $tap_tolerance]
      }
      set standing [list $cost [$buffer_input getNet] $arrival $x $y]
    }
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    estimate_parasitics -placement
    lassign [launch_mean $name $scene] mean count
    set target [expr {$mean - $lead}]

    set best ""
    foreach reach [list $::env(TAP_REACH) [expr {2 * $::env(TAP_REACH)}]] {
      if {$best ne "" && [lindex $best 0] < $wide_miss} {
        break
      }
      set candidates {}
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $py)}]]
        if {$distance <= $reach && $arrival > $target - 100 && [dict exists $allowed [$net getName]]} {
          lappend candidates [list $net $arrival $x $y]
        }
      }
      set added 20.0
      for {set try 0} {$try < $tap_tries && [llength $candidates] > 0} {incr try} {
        set ranked [lsort -real -index 0 [lmap candidate $candidates {
          list [expr {abs([lindex $candidate 1] + $added - $target)}] {*}$candidate
        }]]
        lassign [lindex $ranked 0] cost net tap_arrival x y
        set candidates [lmap candidate [lrange $ranked 1 end] { lrange $candidate 1 4 }]
        if {$tap_place eq "tree"} {
          $input_cell setLocation $x $y
        }
        $buffer_input connect $net
        estimate_parasitics -placement
        set arrival [clock_rise_arrival [get_pins $name/$pin_name] $scene]
        $buffer_input disconnect
        if {$arrival eq ""} {
          continue
        }
        set added [expr {$arrival - $tap_arrival}]
        set cost [expr {abs($arrival - $target)}]
        if {$tap_place eq "tree"} {
          set cost [feed_cost $cost [ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $py)}]] $tap_tolerance]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $arrival $x $y]
        }
      }
    }
    # A tap that missed moves only to a point that lands closer
    if {$round > 0 && $tap_tolerance ne "" && ($best eq "" || [lindex $standing 0] < [lindex $best 0])} {
      set best $standing
    }
    if {$best eq ""} {
      set near 0
      foreach tap $taps {
        lassign $tap net arrival x y
        if {[ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $py)}]] <= 2 * $::env(TAP_REACH)} {
          incr near
          puts [format "clock taps: near %s at %.1f ps, %s" [$net getName] $arrival \
            [expr {[dict exists $allowed [$net getName]] ? "on the macro's tree" : "on another tree"}]]
        }
      }
      error [format "clock taps: no tap point within %s um of %s for %.1f ps (%d points within twice that)" \
        $::env(TAP_REACH) $name $target $near]
    }
    lassign $best miss net arrival x y
    if {$tap_place eq "tree"} {
      $input_cell setLocation $x $y
    }
    $buffer_input connect $net
    puts [format "clock taps: round %d, %s/%s from %s, %.1f ps against launch mean %.1f ps over %d registers" \
      $round $name $pin_name [$net getName] $arrival $mean $count]
  }
}
foreach tap_buffer $tap_buffers {
  set_dont_touch [get_cells [lsort -unique [list [[lindex $tap_buffer 2] getName] [[lindex $tap_buffer 6] getName]]]]
}

# Port budgets count from the built tree, so the constraints are read again
# with it before any repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach entry $::macro_clock_pins {
  lassign $entry name pin_name
  puts [format "clock taps: %s/%s arrives at %.1f ps, launch mean %.1f ps" $name $pin_name \
    [clock_rise_arrival [get_pins $name/$pin_name] $scene] [lindex [launch_mean $name $scene] 0]]
}
report_clock_latency -digits 1
report_checks -path_delay min -format end -group_path_count 20
report_checks -path_delay min -format end -group_path_count 10 \
  -to [get_pins -of_objects [get_cells -filter "ref_name =~ $::env(TAP_MACROS)"] -filter "direction == input"]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
