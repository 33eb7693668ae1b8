# Macro pin diode test

read_db $::env(TEST_ODB)
source [file join [file dirname [info script]] .. .. flow macro_diodes.tcl]

# Add the diodes and legalize them alone
set added [add_macro_diodes]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![macro_diode_is_own $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
report_macro_diodes
puts "case first: $added diodes added"

# Call again: nothing to add
set again [add_macro_diodes]
puts "case again: $again diodes added"
if {$again != 0} {
  puts "MACRO DIODES TEST FAIL: a second call added $again diodes"
  exit 1
}

# Move a logic cell into a strip: legalization must take it out
set block [ord::get_db_block]
set group [lindex [$block getGroups] 0]
set box [lindex [[$group getRegion] getBoundaries] 0]
set intruder {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_1" && [$inst getPlacementStatus] eq "PLACED"} {
    set intruder $inst
    break
  }
}
$intruder setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
detailed_placement
lassign [$intruder getLocation] x y
if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
  puts "MACRO DIODES TEST FAIL: [$intruder getName] stayed in the strip [$group getName]"
  exit 1
}
puts "case fence: [$intruder getName] moved out of [$group getName]"

# A register that a macro drives stands where it cannot (on another macro, as a resized cell that
# finds no room among locked ones in an ECO round): the legalization moves it away from its diode,
# which must then get a new one within reach
set dbu [$block getDbUnitsPerMicron]
set register {}
foreach target [macro_diode_targets $block] {
  set iterm [lindex $target 0]
  if {![[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] isSequential]} {
    set register [$iterm getInst]
    break
  }
}
if {$register eq ""} {
  puts "MACRO DIODES TEST FAIL: no register driven by a macro"
  exit 1
}
lassign [$register getLocation] x y
set far -1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($cx - $x) + abs($cy - $y) > $far} {
    set far [expr {abs($cx - $x) + abs($cy - $y)}]
    set spot [list $cx $cy]
  }
}
$register setLocation {*}$spot
set keep [dict create]
foreach inst [$block getInsts] {
  if {$inst ne $register} {
    dict set keep [$inst getName] 1
  }
}
if {[catch {legalize_with_macro_diodes $keep} message]} {
  puts "MACRO DIODES TEST FAIL: a register moved by legalization kept no diode within reach ($message)"
  exit 1
}
lassign [$register getLocation] new_x new_y
puts [format "case moved: %s legalized %.1f um from where it stood, with a diode within reach" \
  [$register getName] [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]

# Take one diode away: the report must fail
set victim [[ord::get_db_block] findInst ${::macro_diode_prefix}0]
odb::dbInst_destroy $victim
if {![catch {report_macro_diodes} message]} {
  puts "MACRO DIODES TEST FAIL: the report passed with a diode missing"
  exit 1
}
puts "case missing: the report failed as it must ($message)"
puts "MACRO DIODES TEST PASS"
