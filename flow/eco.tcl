# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

proc step_done {name} {
  utl::info FLW 990 [format "%s took %.1f min." $name [expr {([clock seconds] - $::step_start) / 60.0}]]
  set ::step_start [clock seconds]
}

proc report_slack {stage} {
  utl::info FLW 991 [format "%s: setup %.3f ns (total %.3f ns) at slow, hold %.3f ns at slow and %.3f ns at fast, %d slew and %d load misses." \
    $stage [worst_slack -max -corner slow] [total_negative_slack -max] [worst_slack -min -corner slow] \
    [worst_slack -min -corner fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Record each net's pins with their cells and places, and each cell's master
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

set ::step_start [clock seconds]
remove_fillers
set before [net_signatures]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Estimate every net on its global route, then annotate the extracted parasitics over the
# estimate. The repair then estimates again only the nets that it changes, and its buffering
# works along the global routes (without an estimate it fails with RSZ-0075). Extraction runs in a
# session of its own, because it rewrites the wires that it reads and the router then stops on
# them (DRT-1010).
global_route -start_incremental
estimate_parasitics -global_routing
proc read_eco_spef {} {
  foreach corner {slow fast} {
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    } else {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in_$corner.spef
    }
  }
}
read_eco_spef
report_slack "Before the ECO"
step_done "Reading the parasitics"

# Estimate every net again after an edit of the netlist by odb: the edits leave the parasitics of
# the nets they touched invalid, and the resizer then stops (EST-0104) unless every net is estimated
# again, first on placement and then on the global routes. Annotate the extracted parasitics again,
# and estimate the touched nets, whose extracted networks lack or keep a moved pin, on their global
# routes. Every net touched so far is estimated again each time, since reading the extraction
# again restores the old networks of the nets that kept their names.
set ::eco_touched {}
proc estimate_again {names} {
  lappend ::eco_touched {*}$names
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  read_eco_spef
  foreach name [lsort -unique $::eco_touched] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 966 "No timing net $name to estimate after the clock edits."
    }
    est::estimate_parasitic_net $net
  }
}

# Delay the register port branch for shift mode: one stage, measured, then the rest
source [file join [file dirname [info script]] reg_shift_offset.tcl]
set reg_flops [reg_branch_flops]
set reg_before [reg_shift_mean $reg_flops]
estimate_again [reg_shift_add 1]
set reg_step [expr {[reg_shift_mean $reg_flops] - $reg_before}]
if {$reg_step <= 0.0} {
  utl::error FLW 968 [format "A register port branch stage added %.3f ns." $reg_step]
}
set reg_stages [expr {max(1, round($::env(ECO_REG_SHIFT_OFFSET) / $reg_step))}]
if {$reg_stages > 1} {
  estimate_again [reg_shift_add [expr {$reg_stages - 1}]]
}
utl::info FLW 969 [format "Register port branch: %d stages of %.3f ns added, its flops now %.3f ns later at slow against %.3f ns set." \
  $reg_stages $reg_step [expr {[reg_shift_mean $reg_flops] - $reg_before}] $::env(ECO_REG_SHIFT_OFFSET)]
report_slack "After the register port branch delay"
step_done "Register port branch delay"

# Bring the registers on port paths near their clock's mean arrival, in two passes
source [file join [file dirname [info script]] port_skew.tcl]
set moved [port_skew_repair]
incr moved [port_skew_repair]
utl::info FLW 964 "Moved $moved port registers' clock pins."
if {$moved} {
  estimate_again $::port_skew_changed
}
report_slack "After the port register moves"
step_done "Port register skew"

# Repair slew, load and fanout, then setup, then hold. The unbuffering move crashed the resizer on
# this layout (signal 11 in stitchTrees), so setup is repaired by sizing, pin swaps and buffering.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
report_slack "After repair_design"
step_done "repair_design"

# Give each SRAM pin that is still over its slew or load limit a buffer of its own
source [file join [file dirname [info script]] macro_pins.tcl]
utl::info FLW 965 "Buffered [macro_pin_buffers] SRAM pins."
report_slack "After the SRAM pin buffers"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer" -verbose
report_slack "After setup repair"
step_done "Setup repair"

# Setup is not repaired in capture mode here. Run r22eco3 did (the test controls and resets held
# as in capture mode): the ECO's estimate gave capture 0.055 ns before and 0.145 ns after, and
# sign-off measured -0.176 ns on the internal paths (run r21, without it: -0.153 ns), while the
# input port paths of ch_data came out 0.19 ns short in func mode behind a new hold buffer.

# The SRAM inputs get more hold margin than the rest, as a larger hold uncertainty on the macros'
# clock pins for this repair only. Run r21's ECO repaired hold to 0.120 ns at fast on its estimate,
# and three SRAM data inputs came out at -0.020 ns once routed and extracted (u_hd_pair0.u_hd0_ram
# B_DIN[24]), while no other endpoint missed; a margin of 0.2 ns everywhere found 5,323 endpoints
# and added 3.1% of area in hold buffers (run r22eco1).
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(ECO_MACRO)"] \
  -filter "lib_pin_name =~ *CLK"]
# A pin's uncertainty replaces its clock's for setup too, so the pins carry the constraints' setup
# uncertainty as well (run r22eco2 set hold alone, and the repair spent 0.21 ns of setup at the
# SRAM inputs); the setup slack must not move.
set setup_before [worst_slack -max]
set_clock_uncertainty -setup $::env(ECO_SETUP_UNCERTAINTY) $macro_clock_pins
set_clock_uncertainty -hold [expr {$::env(ECO_HOLD_UNCERTAINTY) + $::env(ECO_MACRO_HOLD_MARGIN)}] $macro_clock_pins
if {abs([worst_slack -max] - $setup_before) > 1e-4} {
  utl::error FLW 970 [format "The SRAM clock pins' uncertainty moved the setup slack from %.4f to %.4f ns." \
    $setup_before [worst_slack -max]]
}
report_slack "With the SRAM clock pins' hold margin"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 3 -verbose
unset_clock_uncertainty -setup -hold $macro_clock_pins
report_slack "After hold repair"
step_done "Hold repair"

# Legalize with the untouched cells locked, so that only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every new or changed net, so that the router lays them again
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 992 "The ECO changed $changed nets."
global_route -end_incremental
step_done "Placement and incremental global route"

# Check that every wire is rectilinear as the router reads it, a branch starting at its junction
proc slanted {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set junction [$decoder getJunctionValue]
      set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
        return 1
      }
      set last $point
    }
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA \
          $odb::dbWireDecoder_TECH_VIA]} {
      dict set points [$decoder getJunctionId] $last
    }
  }
}

set slanted_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [slanted [$net getWire]]} {
    lappend slanted_nets [$net getName]
  }
}
if {[llength $slanted_nets]} {
  utl::error FLW 993 "[llength $slanted_nets] nets have slanted wires, such as [lrange $slanted_nets 0 4]."
}

# Route, and fail on any violation that the router leaves
proc route {report} {
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  if {![file exists $report]} {
    utl::error FLW 994 "The router wrote no violation report."
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers} {
    utl::error FLW 995 "detailed_route left $markers violations, see $report."
  }
}

route $::env(REPORTS_DIR)/5_eco_drc.rpt
step_done "Detailed route"

# Repair the antennas that remain and route again, up to four times. The diodes are sized for 30%
# below the limit: with none, run r22eco3 kept the same three nets (ratios 217 to 305) after a diode
# each in its third round.
for {set round 1} {$round <= 4 && [check_antennas]} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  route $::env(REPORTS_DIR)/5_eco_drc_$round.rpt
  step_done "Antenna repair and route, round $round"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
if {$antenna_nets} {
  utl::warn FLW 997 "$antenna_nets nets still break the antenna rule, see 5_eco_antennas.log."
}
if {![design_is_routed]} {
  utl::error FLW 996 "The ECO left unrouted nets."
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
step_done "Fill and writing"
