# Swap plain flops for their scan twins after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set clock_roots $::env(SCAN_CLOCK_ROOTS)

# Scan enable: a port, an inner net, or the net on an instance's pin
# (the pool names the partitions' scan_en pin, whose net has no RTL name)
set enable_name $::env(SCAN_ENABLE)
set enable_port [$block findBTerm $enable_name]
if {$enable_port ne "NULL"} {
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_name]
    $enable_port connect $enable_net
  }
} elseif {[regexp {^(.*)/([^/]+)$} $enable_name -> inst_name pin_name]} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "scan: no pin $enable_name for the scan enable"
  }
  set enable_net [[$inst findITerm $pin_name] getNet]
} else {
  set enable_net [$block findNet $enable_name]
}
if {$enable_net eq "NULL"} {
  error "scan: no port, net or pin named $enable_name for the scan enable"
}

# Clock source of a net, through buffers, inverters and clock gates
proc scan_clock_root {net roots} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[lsearch -exact $roots [$net getName]] >= 0} {
      return [$net getName]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $cell]} {
      set next [$inst findITerm A]
    } elseif {[regexp {^ICG} $cell]} {
      set next [$inst findITerm CLK]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return "open:[$inst getName]"
    }
  }
  return "too deep"
}

# A flop whose clock traces back to none of SCAN_CLOCK_ROOTS stays plain
# and is listed. Instance names are kept, so registers still pair with the RTL.
# A synchronizer's stages stay plain flops, off the chains, so that nothing
# but the first stage's output reaches the second and no scan data from
# another domain enters the first.
set sync_stages {}
foreach setting {SCAN_SYNC_FIRST SCAN_SYNC_STAGES} {
  if {[info exists ::env($setting)]} {
    lappend sync_stages {*}$::env($setting)
  }
}

set swapped 0
set skipped {}
set roots {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_(ASAP7_75t_\w+)$} $cell -> edge size suffix]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [scan_clock_root $clock_net $clock_roots]
  if {[lsearch -exact $clock_roots $root] < 0} {
    lappend skipped "[$inst getName] ($root)"
    continue
  }
  if {[lsearch -exact [lmap pattern $sync_stages { string match $pattern [$inst getName] }] 1] >= 0} {
    lappend skipped "[$inst getName] (synchronizer)"
    continue
  }

  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $cell"
  }
  set name [$inst getName]
  set replacement [odb::dbInst_create $block $twin "${name}_scan_tmp"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$replacement findITerm $pin] connect $net
    }
  }
  [$replacement findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $replacement rename $name
  lappend roots "$name\t$root"
  incr swapped
}

# The stitch step reads each flop's clock root, to keep domains apart
set root_file [open $::env(RESULTS_DIR)/scan_roots.tsv w]
puts $root_file [join $roots "\n"]
close $root_file

# Flops with an asynchronous control have no scan twin and stay plain
set unscannable 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFFASR|ASYNC)} [[$inst getMaster] getName]]} {
    incr unscannable
  }
}

puts "scan: $swapped flops swapped, [llength $skipped] on other clocks, $unscannable with asynchronous controls"
foreach line $skipped {
  puts "scan: left plain $line"
}
