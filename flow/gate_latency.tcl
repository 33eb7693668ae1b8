# Clock gate latency after the net split

# The tree builder's latency balance puts delay buffers (delaybuf_*) ahead of the clock gates, to
# even out the gates' subtrees as it built them. The clock net split that follows (clock_leaves.tcl)
# buffers the far sinks of wide leaf nets, and so makes the subtree of a gate whose registers lie far
# apart deeper than the balance counted. Such a gate's registers then arrive later than every other
# core_clk register by about the delay put ahead of it, which widens the registers' spread. This
# step removes the delay buffers that drive the path to one gate alone, nearest the gate first,
# while the mean arrival of that gate's registers at slow lies more than GATE_LATENCY_LIMIT above
# the mean of all core_clk registers. A delay buffer shared with other loads stays.

source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::gate_latency_limit [expr {[info exists ::env(GATE_LATENCY_LIMIT)] ? $::env(GATE_LATENCY_LIMIT) : 0.3}]

# Return the driving iterm of a net, or nothing
proc gate_latency_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the clock gate (sg13g2_slgcp_*) that clocks a register's clock net, walking back through
# buffers, or nothing for a register that no gate outside the scan clock unit clocks
proc gate_latency_gate {net} {
  global gate_latency_cache
  set start [$net getName]
  if {[info exists gate_latency_cache($start)]} {
    return $gate_latency_cache($start)
  }
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [gate_latency_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      if {![string match u_scan_clock.* [$inst getName]]} {
        set gate $inst
      }
      break
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set gate_latency_cache($start) $gate
  return $gate
}

# Return a dict of the core_clk registers' clock pins with their slow arrivals, {pin time} pairs
# by clock gate name ("" for ungated ones)
proc gate_latency_arrivals {} {
  global gate_latency_cache
  array unset gate_latency_cache
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] eq "BLOCK"} continue
    if {[string match sg13g2_slgcp_* [$master getName]]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    set time [clock_arrival [$inst getName]/CLK]
    if {$time eq ""} continue
    set gate [gate_latency_gate [$clk getNet]]
    dict lappend arrivals [expr {$gate eq "" ? "" : [$gate getName]}] [list [$inst getName]/CLK $time]
  }
  return $arrivals
}

proc gate_latency_mean {pairs} {
  set times [lmap pair $pairs {lindex $pair 1}]
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Return the delay buffer nearest a gate on the path that drives it alone, or nothing
proc gate_latency_delay_buffer {gate} {
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getITerms]] != 2} {
      return ""
    }
    set driver [gate_latency_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    if {[string match delaybuf_* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set arrivals [gate_latency_arrivals]
set all {}
dict for {gate pairs} $arrivals {
  lappend all {*}$pairs
}
set overall [gate_latency_mean $all]
set times [lmap pair $all {lindex $pair 1}]
utl::info FLW 1020 [format "Clock gates: %d, core_clk registers %d, mean at slow %.3f ns, %.3f to %.3f ns." \
  [expr {[dict size $arrivals] - [dict exists $arrivals ""]}] [llength $all] $overall \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

set removed 0
dict for {name pairs} $arrivals {
  if {$name eq ""} continue
  set gate [[ord::get_db_block] findInst $name]
  set mean [gate_latency_mean $pairs]
  set before $mean
  set count 0
  while {$mean - $overall > $::gate_latency_limit} {
    set buffer [gate_latency_delay_buffer $gate]
    if {$buffer eq ""} {
      break
    }
    eco_remove_buffer $buffer
    incr count
    estimate_parasitics -placement
    set mean [gate_latency_mean [lmap pair $pairs {list {} [clock_arrival [lindex $pair 0]]}]]
  }
  if {$count || $before - $overall > $::gate_latency_limit} {
    utl::info FLW 1021 [format "Clock gate %s: %d registers at %.3f ns on the mean, %d delay buffers removed, now %.3f ns." \
      $name [llength $pairs] $before $count $mean]
  }
  incr removed $count
}
utl::info FLW 1022 "Delay buffers removed ahead of late clock gates: $removed."
