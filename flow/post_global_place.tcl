# After global placement

# Move the port flops to their pins
source [file join [file dirname [info script]] port_flops.tcl]

# Hold them there and place the rest again, so that the logic between a pin and its flop follows
# the flop. The placer's incremental mode skips a design whose cells are all placed, so this is a
# whole placement with the same settings.
foreach inst $::port_cells {
  $inst setPlacementStatus FIRM
}
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}$::global_placement_args
foreach inst $::port_cells {
  $inst setPlacementStatus PLACED
}

# Stitch the scan chains by the final positions
source [file join [file dirname [info script]] scan_stitch.tcl]
