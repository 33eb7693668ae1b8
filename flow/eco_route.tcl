# ECO legalization, route and fill

# Give new and moved cells their macro pin diodes
source [file join [file dirname [info script]] macro_diodes.tcl]
add_macro_diodes

# Legalize with the untouched cells locked, so that only new, resized and moved cells move. The
# calling round sets masters and before, and ::eco_moved holds the moved cells' names.
set keep [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && !([info exists ::eco_moved] && [dict exists $::eco_moved $name])} {
    dict set keep $name 1
  }
}
legalize_with_macro_diodes $keep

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
# Allow congestion here and let the detailed router judge: it fails the ECO on any violation that it
# leaves (below). On attempt 3 of release 1.2 the repairs changed 6,574 nets and the incremental
# global route stopped on congestion (GRT-0116) without a report of where.
global_route -end_incremental -allow_congestion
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

# Repair the antennas that remain and route again, up to four times. The repair routes its jumpers
# globally, and without -allow_congestion the router then refused the congested guides (DRT-0352 on
# attempt 3, after 103 nets got 196 diodes and a jumper). The diodes are sized for 30%
# below the limit: with none, run r22eco3 kept the same three nets (ratios 217 to 305) after a diode
# each in its third round.
for {set round 1} {$round <= 4 && [check_antennas]} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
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

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
step_done "Fill and writing"
