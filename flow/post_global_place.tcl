# After global placement

# Move the port flops to their pins, and with RELEASE_1V3=1 the SRAM output registers to theirs
source [file join [file dirname [info script]] port_flops.tcl]
set ::spare_flops {}
if {$::env(RELEASE_1V3)} {
  source [file join [file dirname [info script]] sram_registers.tcl]
}

# Move the scan clock unit to the registers' centre. Its OR gates are the roots of the group clock
# trees, which the tree builder grows from wherever the root stands, and its gates and divider stay
# together, so that the four groups' paths up to the roots are equally long.
set block [ord::get_db_block]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count
}
set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match u_scan_clock.* [$inst getName]]} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    lappend clock_cells $inst
  }
}
utl::info FLW 905 [format "Scan clock unit: %d cells moved to (%.1f, %.1f) um." [llength $clock_cells] \
  [expr {$sum_x / $count / [$block getDbUnitsPerMicron]}] [expr {$sum_y / $count / [$block getDbUnitsPerMicron]}]]

# With RELEASE_1V3=1, share the tie cells and add the spare modules before the placement below,
# then estimate again, because the timing-driven placement below stops on the removed tie nets
# (EST-0104) with the estimate of the placement above
if {$::env(RELEASE_1V3)} {
  source [file join [file dirname [info script]] tie_share.tcl]
  source [file join [file dirname [info script]] spare_cells.tcl]
  estimate_parasitics -placement
}

# Hold them there and place the rest again, so that the logic between a pin and its flop follows
# the flop. The placer's incremental mode skips a design whose cells are all placed, so this is a
# whole placement with the same settings.
foreach inst [concat $::port_cells $clock_cells] {
  $inst setPlacementStatus FIRM
}
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}$::global_placement_args
foreach inst [concat $::port_cells $clock_cells $::spare_flops] {
  $inst setPlacementStatus PLACED
}

# Move the functional clock gates to the centre as well. A gate placed among its registers gets its
# own tree below a leaf of its group's tree, about 0.8 ns deeper than its neighbours, and at the
# centre its tree starts where the group's does. They move after the placement, because the
# placer's timing-driven repair stopped on a port buffer (RSZ-2008) with them held at the centre.
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![string match u_scan_clock.* [$inst getName]]} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    incr gate_count
  }
}
utl::info FLW 906 "Functional clock gates: $gate_count moved to the scan clock unit."

# Stitch the scan chains by the final positions
source [file join [file dirname [info script]] scan_stitch.tcl]
