# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the macro boxes of each column
set west {}
set east {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xCenter]} {
    lappend west $box
  } else {
    lappend east $box
  }
}

# West: channel input at the middle west channel, between the macros of hd pair 1
set channel_south [$core yMin]
set channel_north [$core yMax]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_hd_pair1\W+u_hd0_ram\W+u_macro$} $name]} {
    set channel_south [[$inst getBBox] yMax]
  }
  if {[regexp {u_hd_pair1\W+u_hd1_ram\W+u_macro$} $name]} {
    set channel_north [[$inst getBBox] yMin]
  }
}
set ch_region "left:[expr {$channel_south / double($dbu)}]-[expr {$channel_north / double($dbu)}]"

# East: payload output beside the north strip, above the east payload macro
set strip_south 0
foreach box $east {
  set strip_south [expr {max($strip_south, [$box yMax])}]
}
set pl_region "right:[expr {$strip_south / double($dbu)}]-[expr {[$core yMax] / double($dbu)}]"

# Central region between the columns
set central_west 0
foreach box $west {
  set central_west [expr {max($central_west, [$box xMax])}]
}
set central_east [$core xMax]
foreach box $east {
  set central_east [expr {min($central_east, [$box xMin])}]
}

# North: everything else over the central region, in three spans from west to east. The register
# port takes the west span and the status port the east one, beside the egress. The clock, reset and
# test pins take the middle span, where the clock tree is rooted. The first 50 um beside each column
# stays free of pins, because the wires between the channels and the north strip run there.
set corridor [expr {round(50.0 * $dbu)}]
set central_west [expr {$central_west + $corridor}]
set central_east [expr {$central_east - $corridor}]
set span [expr {($central_east - $central_west) / 3}]
set north_regions {}
for {set index 0} {$index < 3} {incr index} {
  set x0 [expr {($central_west + $index * $span) / double($dbu)}]
  set x1 [expr {($central_west + ($index + 1) * $span) / double($dbu)}]
  lappend north_regions "top:$x0-$x1"
}

# Sort the signal pins by prefix
set ch_pins {}
set pl_pins {}
set register_pins {}
set status_pins {}
set test_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match ch_* $name]} {
    lappend ch_pins $name
  } elseif {[string match pl_* $name]} {
    lappend pl_pins $name
  } elseif {[string match reg_* $name]} {
    lappend register_pins $name
  } elseif {[string match st_* $name]} {
    lappend status_pins $name
  } else {
    lappend test_pins $name
  }
}

utl::info FLW 921 "Pin regions: [llength $ch_pins] ch_* $ch_region, [llength $pl_pins] pl_* $pl_region, [llength $register_pins] reg_* [lindex $north_regions 0], [llength $test_pins] clock, reset and test [lindex $north_regions 1], [llength $status_pins] st_* [lindex $north_regions 2]."
set_io_pin_constraint -pin_names $ch_pins -region $ch_region
set_io_pin_constraint -pin_names $pl_pins -region $pl_region
set_io_pin_constraint -pin_names $register_pins -region [lindex $north_regions 0]
set_io_pin_constraint -pin_names $test_pins -region [lindex $north_regions 1]
set_io_pin_constraint -pin_names $status_pins -region [lindex $north_regions 2]
