# Timing repair after the clock tree

# Read the constraints again with the tree built, so that every clock is propagated and the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Split the sparse leaves, take the tree builder's delay buffers off the clock gates that the split
# made late, balance the scan groups and the register port branch, give the macros a tree of their
# own ahead of the registers' new mean, then split the nets that the balance lengthened
source [file join [file dirname [info script]] clock_leaves.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] gate_latency.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] group_balance.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Route globally and repair again on the routes' parasitics, with the corrected layer RC. The
# global-route stage then routes the repaired design from scratch, because its incremental reroute
# after a repair did not converge with this grid.
source [file join [file dirname [info script]] route_capacity.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/4_2_congestion.rpt
estimate_parasitics -global_routing
utl::info FLW 977 [format "Before repair on global-route parasitics: setup %.3f ns, hold %.3f ns." \
  [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
  > $::env(REPORTS_DIR)/4_2_electrical_unrepaired.rpt
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
  > $::env(REPORTS_DIR)/4_2_electrical_repaired.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end \
  > $::env(REPORTS_DIR)/4_2_setup_repaired.rpt
utl::info FLW 978 [format "After repair on global-route parasitics: setup %.3f ns, total %.3f ns, hold %.3f ns." \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Report the scan groups' balance after the repair
set means [group_clock_means]
utl::info FLW 976 [format "Scan group means at slow after repair: %s ns, spread %.3f ns." \
  [join [lmap mean $means {format %.3f $mean}] " "] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
