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

# Delay every group that is behind the latest one by more than half a stage, one sg13g2_buf_4 stage
# at a time, measuring each stage as it is added. The four shift clocks are only 5 ns apart, and the
# tree builder balances each group on its own. The target stays the latest group's mean as built, so
# that no group is pushed past it by more than half a stage.
set target [tcl::mathfunc::max {*}$means]
set stages {0 0 0 0}
for {set group 0} {$group < 4} {incr group} {
  set end [group_clock_cell "u_scan_clock.gen_group\\\[$group\\\].u_merge.u_cell"]
  set step 0.08
  while {$target - [lindex $means $group] > $step / 2 && [lindex $stages $group] < 20} {
    set before [lindex $means $group]
    set end [delay_clock_branch $end "clk_group$group" sg13g2_buf_4]
    lset stages $group [expr {[lindex $stages $group] + 1}]
    estimate_parasitics -placement
    set means [group_clock_means]
    set step [expr {max(0.02, [lindex $means $group] - $before)}]
  }
}
utl::info FLW 983 "Scan group delay buffers: [join $stages " "]."
utl::info FLW 984 [format "Scan group means at slow balanced: %s ns, spread %.3f ns." \
  [join [lmap mean $means {format %.3f $mean}] " "] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

# Register port branch of group 3
source [file join [file dirname [info script]] reg_branch.tcl]
