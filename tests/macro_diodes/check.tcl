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

# Take one diode away: the report must fail
set victim [[ord::get_db_block] findInst ${::macro_diode_prefix}0]
odb::dbInst_destroy $victim
if {![catch {report_macro_diodes} message]} {
  puts "MACRO DIODES TEST FAIL: the report passed with a diode missing"
  exit 1
}
puts "case missing: the report failed as it must ($message)"
puts "MACRO DIODES TEST PASS"
