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

# Take one diode away: the report must fail
set victim [[ord::get_db_block] findInst ${::macro_diode_prefix}0]
odb::dbInst_destroy $victim
if {![catch {report_macro_diodes} message]} {
  puts "MACRO DIODES TEST FAIL: the report passed with a diode missing"
  exit 1
}
puts "case missing: the report failed as it must ($message)"
puts "MACRO DIODES TEST PASS"
