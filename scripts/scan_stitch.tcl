# Stitch the scan flops into chains by location after a first global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set in_bus $::env(SCAN_IN_PORT)
set out_bus $::env(SCAN_OUT_PORT)
set sync_first ""
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
  set sync_first $::env(SCAN_SYNC_FIRST)
}

# Scan flops with their places, keyed for a serpentine over narrow columns
set keyed {}
set die [$block getDieArea]
set column [expr {max(1, ([$die xMax] - [$die xMin]) / (2 * $chain_count))}]
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set index [expr {($x - [$die xMin]) / $column}]
  set along [expr {$index % 2 ? -$y : $y}]
  lappend keyed [list $index $along $inst]
}
set total [llength $keyed]
if {$total == 0} {
  error "scan: no scan flops to stitch"
}
if {$total > $chain_count * $max_length} {
  error "scan: $total flops do not fit $chain_count chains of $max_length"
}

# Serpentine order (lsort is stable, so the column sort keeps the order along it)
set ordered {}
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
  lappend ordered [lindex $entry 2]
}

# Flops under a root of SCAN_SEPARATE_ROOTS get chains of their own at the
# end, so that no chain link crosses between clocks outside shift.
set groups [list $ordered]
set group_chains [list $chain_count]
if {[info exists ::env(SCAN_SEPARATE_ROOTS)] && $::env(SCAN_SEPARATE_ROOTS) ne ""} {
  set root_of {}
  set root_file [open $::env(RESULTS_DIR)/scan_roots.tsv]
  foreach line [split [read $root_file] "\n"] {
    if {$line ne ""} {
      dict set root_of {*}[split $line "\t"]
    }
  }
  close $root_file
  set rest {}
  set separate {}
  foreach inst $ordered {
    if {![dict exists $root_of [$inst getName]]} {
      error "scan: no clock root recorded for [$inst getName]"
    }
    if {[dict get $root_of [$inst getName]] in $::env(SCAN_SEPARATE_ROOTS)} {
      lappend separate $inst
    } else {
      lappend rest $inst
    }
  }
  set own [expr {max(1, ([llength $separate] + $max_length - 1) / $max_length)}]
  if {[llength $rest] > ($chain_count - $own) * $max_length} {
    error "scan: [llength $rest] flops do not fit [expr {$chain_count - $own}] chains of $max_length"
  }
  set groups [list $rest $separate]
  set group_chains [list [expr {$chain_count - $own}] $own]
  puts "scan: [llength $separate] flops under $::env(SCAN_SEPARATE_ROOTS) on $own chains of their own"
}

# Net on a port, made if the port has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on a flop's output, made if it has none
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie or buffer that drove a net nobody reads any more
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set inputs {}
        break
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dead $input
    }
  }
}

# Cut each group into chains of nearly equal length and connect. SDFH has
# only QN, so every flop inverts the shifted data and the tester must allow
# for that.
# Registers on the unpadded clock roots, such as the capture sequencers,
# end the chain of their group whose last flop lies nearest. A chain link
# out of them into a register clocked hundreds of ps later would miss hold
# in shift.
proc scan_is_tail {inst} {
  if {![info exists ::env(SCAN_CHAIN_TAIL)]} {
    return 0
  }
  foreach pattern $::env(SCAN_CHAIN_TAIL) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set chains {}
foreach group $groups count $group_chains {
  set tail {}
  set rest {}
  foreach inst $group {
    if {[scan_is_tail $inst]} {
      lappend tail $inst
    } else {
      lappend rest $inst
    }
  }
  set base [expr {[llength $rest] / $count}]
  set extra [expr {[llength $rest] % $count}]
  set start 0
  set group_first [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$base + ($index < $extra ? 1 : 0)}]
    lappend chains [lrange $rest $start [expr {$start + $length - 1}]]
    incr start $length
  }
  foreach inst $tail {
    lassign [$inst getLocation] x y
    set nearest ""
    for {set index $group_first} {$index < [llength $chains]} {incr index} {
      lassign [[lindex $chains $index end] getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $index $distance]
      }
    }
    set index [lindex $nearest 0]
    lset chains $index [concat [lindex $chains $index] [list $inst]]
    puts "scan: [$inst getName] ends chain $index, [ord::dbu_to_microns [lindex $nearest 1]] um from the flop before it"
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set length [llength $members]

  # A chain must not end on a synchronizer's first stage, because its output
  # would then feed the scan-out port straight from a crossing.
  if {$sync_first ne "" && [string match $sync_first [[lindex $members end] getName]]} {
    for {set position [expr {$length - 2}]} {$position >= 0} {incr position -1} {
      if {![string match $sync_first [[lindex $members $position] getName]]} {
        set last [lindex $members end]
        lset members end [lindex $members $position]
        lset members $position $last
        break
      }
    }
  }

  set previous [scan_port_net $block "$in_bus\[$chain\]"]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst]
    puts $report "$chain\t$position\t[$inst getName]"
    incr position
  }

  set out_port [$block findBTerm "$out_bus\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan: no port $out_bus\[$chain\]"
  }
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    scan_remove_dead $old
  }
  $out_port connect $previous
}
close $report
set lengths [lmap members $chains { llength $members }]
puts "scan: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
