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

# Record every net's pins, their cells and places, to find what the repair changes. A resized cell
# keeps its place but moves its pins, which leaves a slanted segment in the old wire.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]

# Repair slew, load and fanout on the extracted parasitics, then setup, then hold. The unbuffering
# move crashed the resizer on this database (signal 11 in stitchTrees), so setup is repaired by
# sizing, pin swaps and buffering alone.
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap,buffer" -verbose
repair_timing -hold -hold_margin 0.02 -verbose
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

# Take up every wire with a slanted segment as well. The repair left some on nets whose pins it did
# not change, and the router stops on them (DRT-1010).
proc slanted {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
        return 1
      }
      set last $point
    }
  }
}

set slanted_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[slanted [$net getWire]]} {
    odb::dbWire_destroy [$net getWire]
    incr slanted_nets
  }
}
utl::info FLW 992 "Took up the wires of $slanted_nets nets with slanted segments."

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
