# Cell mix of one level as placed: SLVT share, hold buffers, macros

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set level [$block getName]
set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]

# Physical cells (taps, fill, decap) count nowhere. Hold buffers are the
# instances that the timing repair adds for hold, which it names hold<N>,
# and the ECO round's hold chains (eco_hold<N>).
set cells 0
set kinds {logic 0 flops 0 repeaters 0 hold 0 clock 0}
set slvt 0
set area 0.0
set hold 0
set hold_area 0.0
set macros 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    if {$name eq "emt_part"} {
      incr partitions
    } else {
      incr macros
    }
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
  set inst_name [$inst getName]
  if {[regexp {^(hold|eco_hold)[0-9]+$} $inst_name]} {
    incr hold
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr kinds hold
  } elseif {[regexp {^ICG} $name] || [regexp {^(clkbuf|clkload|trunk|ring_select|top_clock_root|controller_clock_root)} $inst_name]
            || [regexp {^u_clock_ctrl\.u_[a-z_]*(mux|gate)[0-9]*\.} $inst_name]} {
    dict incr kinds clock
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    dict incr kinds flops
  } elseif {[regexp {^(rebuffer|load_slew|input|output|max_length|max_cap|wire|split)[0-9]+$} $inst_name]} {
    dict incr kinds repeaters
  } else {
    dict incr kinds logic
  }
}
if {$cells == 0} {
  error "no cells in $::env(CHECK_ODB)"
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
set verdict pass
if {$slvt_pct > 32.0 || $hold_pct >= 8.0} {
  set verdict FAIL
}
puts "SPLIT $level $kinds"
puts [format "CELLS %s cells %d slvt %d slvt_pct %.1f area_um2 %.1f hold %d hold_area_um2 %.1f hold_pct %.2f macros %d partitions %d %s" \
  $level $cells $slvt $slvt_pct $area $hold $hold_area $hold_pct $macros $partitions $verdict]

# The whole pool counts the partition's cells and macros once for each copy.
# Only a macro count other than 54 fails; the cell count is the plan's
# estimate and is reported.
if {[info exists ::env(CHECK_PART_LOG)]} {
  set part_line ""
  set log [open $::env(CHECK_PART_LOG)]
  foreach line [split [read $log] "\n"] {
    if {[string match "CELLS emt_part *" $line]} {
      set part_line $line
    }
  }
  close $log
  if {![regexp {cells (\d+) .* macros (\d+) partitions} $part_line -> part_cells part_macros]} {
    error "no partition counts in $::env(CHECK_PART_LOG)"
  }
  set total_cells [expr {$cells + $partitions * $part_cells}]
  set total_macros [expr {$macros + $partitions * $part_macros}]
  set total_verdict pass
  if {$partitions != 8 || $total_macros != 54} {
    set total_verdict FAIL
    set verdict FAIL
  }
  puts [format "POOL partitions %d cells %d planned about 176000 macros %d expected 54 %s" \
    $partitions $total_cells $total_macros $total_verdict]
}

if {$verdict ne "pass"} {
  error "cell mix of $level: limits missed"
}
