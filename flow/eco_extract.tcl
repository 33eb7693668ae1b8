# Parasitics of a routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_LAYOUT).odb $::env(ECO_LAYOUT).sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Extract with the cut resistances that sign-off uses
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/$::env(ECO_LAYOUT).spef
write_spef $nominal

# Write a copy for each corner, its capacitance unit scaled as sign-off scales it (max RC at
# slow, min RC at fast)
set file [open $nominal]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT @ PF" text]} {
  utl::error FLW 966 "No capacitance unit of 1 PF in $nominal."
}
foreach {corner scale} $::env(ECO_CAP_SCALE) {
  set spef $::env(RESULTS_DIR)/$::env(ECO_LAYOUT)_$corner.spef
  set file [open $spef w]
  puts -nonewline $file [string map [list "*C_UNIT @ PF" "*C_UNIT $scale PF"] $text]
  close $file
  read_spef -corner $corner $spef
}
utl::info FLW 967 [format "Extraction of %s took %.1f min." $::env(ECO_LAYOUT) \
  [expr {([clock seconds] - $start) / 60.0}]]

# Report the worst slack and the electrical misses on the extracted layout
set report $::env(REPORTS_DIR)/$::env(ECO_LAYOUT)_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
utl::info FLW 968 [format "%s on extracted parasitics: setup %.3f ns (total %.3f ns) at slow, hold %.3f ns at slow and %.3f ns at fast, %d slew and %d load misses." \
  $::env(ECO_LAYOUT) [worst_slack -max -corner slow] [total_negative_slack -max] [worst_slack -min -corner slow] \
  [worst_slack -min -corner fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
