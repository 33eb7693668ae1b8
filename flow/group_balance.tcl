# Scan group clock balance

source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]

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

set means [group_clock_means]
utl::info FLW 982 [format "Scan group means at slow as built: %s ns, spread %.3f ns." \
  [join [lmap mean $means {format %.3f $mean}] " "] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

# Add a buffer at a time to every group more than 60 ps behind the latest, and measure again. The
# four shift clocks are only 5 ns apart, and the tree builder balances each group on its own.
set stages {0 0 0 0}
set ends {}
for {set group 0} {$group < 4} {incr group} {
  lappend ends [clock_mux "u_scan_clock.gen_group\\\[$group\\\].u_select.u_cell"]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set latest [tcl::mathfunc::max {*}$means]
  set added 0
  for {set group 0} {$group < 4} {incr group} {
    if {$latest - [lindex $means $group] > 0.06} {
      lset ends $group [delay_clock_branch [lindex $ends $group] "clk_group$group"]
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

# Register port branch of group 3
source [file join [file dirname [info script]] reg_branch.tcl]
