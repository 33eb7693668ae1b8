# Timing repair after the clock tree

# Read the constraints again with the tree built, so that every clock is propagated and the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Balance the scan groups, then clock the macros ahead of the registers' new mean
source [file join [file dirname [info script]] group_balance.tcl]
source [file join [file dirname [info script]] clock_advance.tcl]

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Report the scan groups' balance after the repair
set means [group_clock_means]
utl::info FLW 976 [format "Scan group means at slow after repair: %s ns, spread %.3f ns." \
  [join [lmap mean $means {format %.3f $mean}] " "] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
