# Timing ECO on the routed layout

# Repairs the setup and hold misses that remain on the extracted layout, on the routed database,
# and routes again only the nets that the repair changed. Run through the flow's 'run' target in
# the ECO variant, whose results folder holds the routed database as 5_eco_in.odb. ECO_SPEF_DIR may
# name a folder with slow.spef and fast.spef extracted from that database, such as sign-off's;
# without it the kit's extraction rules give one set of parasitics for both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco_in.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Record every net's pins and their places, to find what the repair changes
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]

# Repair on the extracted parasitics, hold first, then setup
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.02 -verbose

# The unbuffering move crashed the resizer on this database (signal 11 in stitchTrees), so setup is
# repaired by sizing, pin swaps and buffering alone
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap,buffer" -verbose
detailed_placement
check_placement -verbose

# Take up the wires of every new or changed net, so that the router lays them again
set changed 0
set after [net_signatures]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 991 "ECO changed $changed nets."
global_route -end_incremental

# Route, then repair the antennas that remain and route again, up to three times
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
