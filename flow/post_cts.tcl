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
