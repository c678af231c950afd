# Clock insertion delay and skew over the flat pool

source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built $::env(CHECK_CLOCK_TREE_BUILT)
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_PART_DERATES)
if {$::env(CHECK_EXTRA_SDC) ne ""} {
  source $::env(CHECK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Sinks: every register clock pin and every macro clock pin. Falling-edge
# flops (DFFL, SDFL) take their clock's fall, all others its rise.
set sinks [all_registers -clock_pins]
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *]
foreach macro $macros {
  foreach name {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $macro]/$name]
    if {$pin ne ""} {
      lappend sinks $pin
    }
  }
}
puts "sinks: [llength $sinks] clock pins, [llength $macros] macros"

# Late arrival of the active transition, less the time of the clock edge
# that launched it, for each clock that reaches the pin
set edge_time {}
foreach clock [all_clocks] {
  lassign [$clock waveform] rise_time fall_time
  dict set edge_time "[get_name $clock] ^" [sta::time_sta_ui $rise_time]
  dict set edge_time "[get_name $clock] v" [sta::time_sta_ui $fall_time]
}
set arrivals {}
set source_arrivals {}
set seen {}
set dividers {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]

  # The divider flops drive the shift clocks, so they are part of the tree
  # and no sink of it
  set divider 0
  foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set divider 1
    }
  }
  if {$divider} {
    lappend dividers $name
    continue
  }

  # The clock controller's own registers (the divider's state, the mux
  # selects and the capture sequencers) sit on unpadded roots at the clock
  # pins. They count against the insertion limit but not the skew, since
  # they exchange data only among themselves, with the gates' enables and
  # with the ends of scan chains.
  set source_register 0
  foreach pattern $::env(CHECK_SOURCE_REGISTERS) {
    if {[string match $pattern [get_full_name $instance]]} {
      set source_register 1
    }
  }

  set transition r
  if {[regexp {^(DFFL|SDFL)} $cell]} {
    set transition f
  } elseif {[regexp {^(DHL|DLL|ICG)} $cell]} {
    error "unexpected clocked cell $cell at $name"
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found 0
  foreach {- clock edge rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    set late [expr {$transition eq "r" ? $rise_late : $fall_late}]
    if {$late eq "---"} {
      continue
    }
    if {![string is double -strict $late]} {
      error "unparsed arrival at $name: $text"
    }
    set insertion [expr {$late - [dict get $edge_time "$clock $edge"]}]
    if {$source_register} {
      if {![dict exists $source_arrivals $clock $name] || [dict get $source_arrivals $clock $name] < $insertion} {
        dict set source_arrivals $clock $name $insertion
      }
    } elseif {![dict exists $arrivals $clock $name] || [dict get $arrivals $clock $name] < $insertion} {
      dict set arrivals $clock $name $insertion
    }
    set found 1
  }
  if {!$found && [string trim $text] ne ""} {
    if {![regexp {^\s*(\([^)]*\)\s*r\s*---:---\s*f\s*---:---\s*)*$} $text]} {
      error "unparsed arrival at $name: $text"
    }
  }
}

puts "clock-generating flops left out: [llength $dividers] ([lrange $dividers 0 7])"
set source_count 0
dict for {clock pins} $source_arrivals {
  incr source_count [dict size $pins]
}
puts "clock controller registers out of the skew: $source_count"
if {$source_count == 0} {
  error "clock tree: no register matches CHECK_SOURCE_REGISTERS"
}

# Limits: 600 ps from clk, 700 ps for the shift clocks through the divider,
# and 100 ps of skew on every clock. ring_clk has no insertion limit of its
# own and is only reported.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name] && ![dict exists $source_arrivals $name]} {
    puts "TREE $mode $corner $name sinks 0"
    continue
  }
  if {![dict exists $arrivals $name]} {
    dict set arrivals $name {}
  }
  set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals $name]]
  if {[llength $ranked] == 0} {
    set ranked [list none 0.0]
  }
  lassign [lrange $ranked 0 1] earliest_pin earliest
  lassign [lrange $ranked end-1 end] latest_pin latest
  set macro_count 0
  foreach {pin value} $ranked {
    if {[string match "*u_macro*" $pin]} {
      incr macro_count
    }
  }
  set skew [expr {$latest - $earliest}]
  set source_latest 0.0
  set source_pin none
  if {[dict exists $source_arrivals $name]} {
    foreach {pin value} [dict get $source_arrivals $name] {
      if {$value > $source_latest} {
        set source_latest $value
        set source_pin $pin
      }
    }
  }
  if {[string match "shift_clk*" $name]} {
    set limit 700
  } elseif {$name eq "clk"} {
    set limit 600
  } else {
    set limit none
  }
  set verdict pass
  if {($limit ne "none" && ($latest > $limit || $source_latest > $limit)) || $skew > 100} {
    set verdict FAIL
    set failed 1
  }
  puts [format "TREE %s %s %s sinks %d macro_pins %d insertion %.1f limit %s skew %.1f earliest %.1f %s latest %s earliest %s controller %.1f at %s" \
    $mode $corner $name [expr {[llength $ranked] / 2}] $macro_count $latest $limit $skew $earliest $verdict $latest_pin $earliest_pin \
    $source_latest $source_pin]
}
if {$failed} {
  error "clock tree: limits missed in $mode at the $corner corner"
}
