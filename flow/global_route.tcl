# Global route of the placed design

# Run through the flow's run target, which sets the variables and procedures used here
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/route_capacity.tcl

proc report_setup {stage} {
  set report $::env(REPORTS_DIR)/3_7_timing_$stage.rpt
  report_tns -digits 3 > $report
  report_wns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -corner slow -group_path_count 30 -format end >> $report
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
  utl::info FLW 941 [format "Setup at global route, %s: %.3f ns worst, %.3f ns total; hold %.3f ns worst." \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Route with congestion allowed, so that the overflow is reported rather than stopping the run
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_7_congestion.rpt
estimate_parasitics -global_routing
report_setup unrepaired

# Repair slew, load and fanout, then setup, on global-route parasitics. Hold waits for the clock
# tree, since the macros' clock advance changes it at every macro input.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/3_7_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/3_7_congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_setup repaired
check_placement -verbose

write_guides $::env(RESULTS_DIR)/3_7_place.guide
write_def $::env(RESULTS_DIR)/3_7_place.def
write_db $::env(RESULTS_DIR)/3_7_global_route.odb

# Dump the routing congestion of each global-route cell for the congestion map (the heat map is
# only filled when OpenROAD runs with -gui)
if {[gui::enabled]} {
  gui::dump_heatmap Routing $::env(REPORTS_DIR)/3_7_congestion.csv
} else {
  utl::warning FLW 942 "No congestion map: the session has no GUI."
}
