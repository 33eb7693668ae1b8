# Functional ECO repair on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SIZE_IN).odb $::env(ECO_SIZE_IN).sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

proc report_slack {stage} {
  utl::info FLW 978 [format "%s: setup %.3f ns at slow, hold %.3f ns at slow and %.3f ns at fast, %d slew and %d load misses." \
    $stage [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Estimate every net on its global route and annotate the extraction over it, as the timing ECO's
# first round does, so that the resizer estimates the nets that it changes along their routes
set ::step_start [clock seconds]
set block [ord::get_db_block]
remove_fillers
set before [net_signatures]
set masters [cell_masters]
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SIZE_IN)_$corner.spef
}
report_slack "Before the repair"
step_done "Reading the layout and its parasitics"

# Repair slew and load on the nets of the new gates only, since release 1.0's nets passed sign-off
# and some stand over the flow constraints' fanout limit
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set eco_net 0
  foreach iterm [$net getITerms] {
    if {[string match clear_* [[$iterm getInst] getName]]} {
      set eco_net 1
      break
    }
  }
  if {!$eco_net} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -verbose
foreach net $held {
  $net setDoNotTouch 0
}
report_slack "After repair_design"

# Repair setup below release 1.0's worst slack, which only paths through the new cones reach
repair_timing -setup -setup_margin $::env(ECO_SIZE_SETUP_MARGIN) -sequence "sizeup,swap,buffer" -verbose
report_slack "After setup repair"
step_done "Repair"

source [file join [file dirname [info script]] eco_route.tcl]
