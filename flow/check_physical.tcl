# Placement and supply check

read_db $::env(CHECK_ODB)

puts "Checking placement"
check_placement -verbose

puts "Checking supply connections"
check_power_grid -net VDD
check_power_grid -net VSS

# Fail on any cell whose supply pin is on no net, which check_power_grid does not see
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "PHYSICAL CHECK FAIL: $open_supplies supply pins on no net"
  exit 1
}

puts "PHYSICAL CHECK PASS"
