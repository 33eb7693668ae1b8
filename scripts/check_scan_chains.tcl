# Scan chain check

source [file join [file dirname [info script]] .. flow scan_groups.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Return the loads of a net and the scan outputs that it reaches, seen through buffers and delay cells
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Return the port that drives a net through buffers and delay cells, or the driving pin's name
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "[$inst getName]/A unconnected"
    }
  }
  return "a buffer chain deeper than 64"
}

# Collect the scan flops and their groups
set group_of [dict create]
set flop_count 0
dict for {group flops} [scan_flops_by_group $block] {
  foreach inst $flops {
    dict set group_of [$inst getName] $group
    incr flop_count
  }
}
puts "Scan flip-flops: $flop_count"
if {$flop_count == 0} {
  fail "no scan flip-flops"
}

# Walk every chain from scan_in[k] to scan_out[k] through buffers. Fail on a broken chain, a flop
# outside group k / 4, a flop in two chains, a chain ending on a synchronizer's first stage, or a
# scan enable that is not the scan_en port seen through buffers.
set seen [dict create]
set lengths {}
set enabled 0
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: no scan_in port or net"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set next {}
    set out {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        lappend out [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] + [llength $out] != 1} {
      fail "chain $chain: after $length flops, [llength $next] scan inputs and [llength $out] ports follow ([$net getName])"
      break
    }
    if {[llength $out]} {
      if {[lindex $out 0] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [lindex $out 0]"
      }
      set ended 1
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      fail "chain $chain: $name is also in chain [dict get $seen $name]"
      break
    }
    dict set seen $name $chain
    if {![dict exists $group_of $name]} {
      fail "chain $chain: $name is not a scan flop of any group"
    } elseif {[dict get $group_of $name] != $group} {
      fail "chain $chain: $name belongs to group [dict get $group_of $name], not $group"
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
      fail "chain $chain: $name has no scan enable"
    } else {
      set source [driver_through_buffers $enable]
      if {$source ne "scan_en"} {
        fail "chain $chain: the scan enable of $name comes from $source, not scan_en"
      } else {
        incr enabled
      }
    }
    incr length
    set last $name
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: $name has no output net"
      break
    }
  }
  if {[string match *.meta* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  puts [format "chain %2d group %d: %d flops, last %s" $chain $group $length $last]
  lappend lengths $length
}

# Check that scan_en opens every clock gate outside the scan clock unit, through buffers only. With
# the scan enables of the chain walk above, this proves the shift-mode setup exception on the scan
# flops' D pins and the clock gates' GATE pins.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  if {[string match u_scan_clock.* [$inst getName]]} continue
  set enable [[$inst findITerm SCE] getNet]
  set source [expr {$enable eq "NULL" ? "nothing" : [driver_through_buffers $enable]}]
  if {$source ne "scan_en"} {
    fail "the scan enable of clock gate [$inst getName] comes from $source, not scan_en"
  }
  incr gates
}
puts "Clock gates outside the scan clock unit: $gates"
if {$gates == 0} {
  fail "no clock gates outside the scan clock unit"
}

# Check that every scan flop is in a chain and that the chains differ by at most one flop
set missing [expr {$flop_count - [dict size $seen]}]
if {$missing > 0} {
  fail "$missing scan flops are in no chain"
}
if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Chain lengths $shortest to $longest"
  if {$longest - $shortest > 1} {
    fail "chain lengths differ by [expr {$longest - $shortest}] flops"
  }
}

if {$failures} {
  puts "SCAN CHAINS FAIL: $failures failures"
  exit 1
}
puts "SCAN CHAINS PASS: 16 chains, [dict size $seen] flops, $enabled scan enables and $gates clock gate enables from scan_en"
