# Timing repair after the clock tree

# Read the constraints again with the tree built, so that every clock is propagated and the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Clock the macros ahead of the registers
source [file join [file dirname [info script]] clock_advance.tcl]

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Report the mean clock arrival of each scan group, which must be equal for the shift clock stagger
source [file join [file dirname [info script]] scan_groups.tcl]
set group_means {}
dict for {group flops} [scan_flops_by_group [ord::get_db_block]] {
  set times {}
  foreach inst $flops {
    set time [clock_arrival [$inst getName]/CLK]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / max(1, [llength $times])}]
  lappend group_means $mean
  utl::info FLW 975 [format "Scan group %d at slow: %d clock pins, %.3f ns on the mean, %.3f to %.3f ns." \
    $group [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
utl::info FLW 976 [format "Scan group means spread over %.3f ns." \
  [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]]
