# CI checks of a level: macros and grid on the floorplan, constraints and supplies once placed

set failures 0
proc fail {what} {
  global failures
  puts "FAIL $what"
  incr failures
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

if {$::env(CHECK_STAGE) eq "floorplan"} {
  read_db $::env(CHECK_FLOORPLAN_ODB)
  set block [ord::get_db_block]

  # A fault case may edit this session's copy of the floorplan
  if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]

  # Macros: fixed, inside the core, on the grid, apart
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro [$inst getName] is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  # Standard cells are not placed yet; take them out of this session so that
  # check_placement judges the macros and tap cells alone.
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  puts "macros: [llength $macros] checked"

  # Supplies: the grid is whole and reaches every macro and tap cell
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
} else {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]

  # Constraints: a warning while reading means a name that matches nothing
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(CHECK_SDC)} message]
  set warnings [sta::redirect_string_end]
  if {$status} {
    fail "read_sdc: $message"
  }
  foreach line [split $warnings "\n"] {
    if {[string match "*WARNING*" $line] || [string match "*ERROR*" $line]} {
      fail "constraint: $line"
    }
  }

  # Every endpoint constrained, every register clocked, no loop
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  # Notes of the timer that are no setup fault (CHECK_SETUP_NOTES, given by
  # the tool layer) are passed over. The pool ties each partition's part_id,
  # and the timer notes that a block model may hide gates that switch together.
  set notes {}
  if {[info exists ::env(CHECK_SETUP_NOTES)]} {
    set notes $::env(CHECK_SETUP_NOTES)
  }
  set lines [split [sta::redirect_string_end] "\n"]

  # Endpoints that the constraints bound by set_max_delay alone, such as a
  # reset synchronizer's first stage (CHECK_BOUNDED_ENDPOINTS), are listed as
  # unconstrained by the timer. Each is passed over once a maximum delay is
  # seen to end at it.
  set bounded {}
  if {[info exists ::env(CHECK_BOUNDED_ENDPOINTS)]} {
    foreach pattern $::env(CHECK_BOUNDED_ENDPOINTS) {
      foreach pin [get_pins -quiet $pattern] {
        set name [get_full_name $pin]
        with_output_to_variable path [list report_checks -to $pin -path_delay max]
        if {[regexp {max_delay} $path]} {
          lappend bounded $name
        } else {
          fail "$name is listed as bounded, but no maximum delay ends at it"
        }
      }
    }
  }
  set unconstrained {}
  foreach line $lines {
    set name [string trim $line]
    if {[string map {\\ {}} $name] in $bounded || $name in $bounded} {
      continue
    }
    lappend unconstrained $line
  }
  set lines {}
  foreach line $unconstrained {
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
      set left [expr {$count - [llength $bounded]}]
      if {$left <= 0} {
        continue
      }
    }
    lappend lines $line
  }

  set report {}
  foreach line $lines {
    set note 0
    foreach code $notes {
      if {[string match "*$code*" $line]} {
        set note 1
      }
    }
    if {[string trim $line] ne "" && !$note} {
      lappend report $line
    }
  }
  set report [join $report "\n"]
  if {$report ne ""} {
    foreach line [lrange [split $report "\n"] 0 19] {
      puts "  $line"
    }
    fail "check_setup reports [llength [split $report "\n"]] lines"
  }

  # Supplies: every cell is on its nets
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    fail "$loose supply pins are on no net"
  }

  # Slack at global placement, for the record
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# Any finding fails the run
puts "$::env(CHECK_STAGE): $failures failures"
if {$failures} {
  exit 1
}
