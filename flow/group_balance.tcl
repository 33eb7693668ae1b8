# Scan group clock balance

# The tree builder balances each group's branch below its clock mux on its own, and the group
# means came out 0.7 ns apart. The four shift clocks are 5 ns apart, a quarter of the shift period,
# so the groups need equal insertion delay. Delay every early group at its mux output with a chain
# of buffers until its mean arrival at the slow corner is within 60 ps of the latest group's.
source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

# Return the mean arrival of each group, sampled at every eighth flop
proc group_clock_means {} {
  set means {}
  dict for {group flops} [scan_flops_by_group [ord::get_db_block]] {
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $flops]} {incr index 8} {
      set time [clock_arrival [[lindex $flops $index] getName]/CLK]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    lappend means [expr {$sum / max(1, $count)}]
  }
  return $means
}

# Add one buffer between a group clock mux's branch and its loads: the first goes at the mux
# output, each later one at the end of the chain, so the mux keeps its load
proc delay_group_clock {group stage} {
  set block [ord::get_db_block]
  if {$stage == 0} {
    set driver [$block findInst "u_scan_clock.gen_group\\\[$group\\\].u_select.u_cell"]
    if {$driver eq "NULL"} {
      utl::error FLW 981 "No clock mux for scan group $group."
    }
  } else {
    set driver [$block findInst "clk_group${group}_delay_[expr {$stage - 1}]"]
  }
  set output [$driver findITerm X]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clk_group${group}_delay_$stage"]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $block "clk_group${group}_delay_net_$stage"]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  foreach iterm $loads {
    $iterm connect $driven
  }
}

set means [group_clock_means]
utl::info FLW 982 [format "Scan group means at slow as built: %s ns, spread %.3f ns." \
  [join [lmap mean $means {format %.3f $mean}] " "] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

# Add a buffer at a time to every group more than 60 ps behind the latest, and measure again
set stages {0 0 0 0}
for {set pass 0} {$pass < 20} {incr pass} {
  set latest [tcl::mathfunc::max {*}$means]
  set added 0
  for {set group 0} {$group < 4} {incr group} {
    if {$latest - [lindex $means $group] > 0.06} {
      delay_group_clock $group [lindex $stages $group]
      lset stages $group [expr {[lindex $stages $group] + 1}]
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  set means [group_clock_means]
}
utl::info FLW 983 "Scan group delay buffers: [join $stages " "]."
utl::info FLW 984 [format "Scan group means at slow balanced: %s ns, spread %.3f ns." \
  [join [lmap mean $means {format %.3f $mean}] " "] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
