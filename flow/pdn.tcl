# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# TopMetal1 straps, 8 um at 24 um pitch for each net, as a whole number of VDD and VSS pairs centred
# on the core, so that both ends of every rail have a stack of each net within one pitch. pdngen
# places a strap's centre line at the offset.
set tm1_width 8.0
set tm1_pitch 24.0
set tm1_gap 4.0
set tm1_half [expr {$tm1_pitch / 2}]
set tm1_pairs [expr {int(($core_width + $tm1_gap) / $tm1_pitch)}]
set tm1_span [expr {$tm1_pairs * $tm1_pitch - $tm1_gap}]
set tm1_offset [expr {($core_width - $tm1_span) / 2 + $tm1_width / 2}]

# TopMetal2 straps, 20 um at 60 um pitch for each net, centred and at least 40 um clear of the
# north and south core edges, where the taps reach 30 um in. The count is given, because pdngen
# would otherwise fill the core up to its edge.
set tm2_width 20.0
set tm2_pitch 60.0
set tm2_half [expr {$tm2_pitch / 2}]
set tm2_pairs [expr {(int(($core_height - 80.0 - $tm2_width) / $tm2_half) + 1) / 2}]
set tm2_slack [expr {$core_height - 80.0 - $tm2_width - (2 * $tm2_pairs - 1) * $tm2_half}]
set tm2_offset [expr {40.0 + $tm2_slack / 2 + $tm2_width / 2}]

# Core grid: Metal1 rails, TopMetal1 north to south, TopMetal2 east to west
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing [expr {$tm1_half - $tm1_width}] \
  -pitch $tm1_pitch -offset $tm1_offset -number_of_straps $tm1_pairs -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing [expr {$tm2_half - $tm2_width}] \
  -pitch $tm2_pitch -offset $tm2_offset -number_of_straps $tm2_pairs -starts_with POWER

# Keep the rail stacks two cuts wide, because each one blocks Metal2 to Metal4 tracks under the strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memory grid: Metal5 across the Metal4 supply pins of each macro, tied to TopMetal1 above
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 8.5 -pitch 25.0 -offset 4.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
