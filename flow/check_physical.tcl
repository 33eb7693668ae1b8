# Placement and supply check

# Usage: openroad -exit flow/check_physical.tcl with CHECK_ODB set

read_db $::env(CHECK_ODB)

puts "Checking placement"
check_placement -verbose

puts "Checking supply connections"
check_power_grid -net VDD
check_power_grid -net VSS

puts "PHYSICAL CHECK PASS"
