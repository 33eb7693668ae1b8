# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes: 10 um wide at 60 um pitch for each net on both top layers
set strap_width 10.0
set strap_pitch 60.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# Centre the top straps in the core and keep the TopMetal2 straps 40 um clear of its north and south
# edges, where the taps reach 30 um in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set half_pitch [expr {$strap_pitch / 2}]
set columns [expr {int(($core_width - $strap_width) / $half_pitch)}]
set x_offset [expr {($core_width - $strap_width - $columns * $half_pitch) / 2}]
set rows [expr {int(($core_height - 80.0 - $strap_width) / $half_pitch)}]
set y_offset [expr {($core_height - $strap_width - $rows * $half_pitch) / 2}]

# Core grid: Metal1 rails, TopMetal1 north to south, TopMetal2 east to west
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $x_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $y_offset -starts_with POWER

# Keep the rail stacks narrow, because each one blocks Metal2 to Metal5 tracks under the strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memory grid: Metal5 across the Metal4 supply pins of each macro, tied to TopMetal1 above
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 8.5 -pitch 25.0 -offset 4.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
