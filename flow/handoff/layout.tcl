# Abstract, netlists and pin list

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Obstruct the whole outline on every layer that holds shapes
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Leave out the cells without a signal pin (fill), as the sign-off's netlists do
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_VERILOG)

# Count the instances that the netlists must hold and those left out
set kept 0
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} { dict incr removed $master } else { incr kept }
}
set out [open $::env(HANDOFF_COUNTS) w]
puts $out "instances $kept"
dict for {master count} $removed {
  puts $out "removed $master $count"
}
close $out
puts "Netlists hold $kept instances and leave out $removed"

# List the outline, routing layers and pin shapes for the abstract's check
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }
set out [open $::env(HANDOFF_PINS) w]
set die [$block getDieArea]
puts $out "outline [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts $out "layer [$layer getName]" }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName]\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
close $out
puts "HANDOFF STEP DONE"
