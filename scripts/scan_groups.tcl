# Scan group sizes

source [file join [file dirname [info script]] .. flow scan_groups.tcl]
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
# Before scan replacement, count the flip-flops that will be replaced
set replaced 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set replaced 1
    break
  }
}
set groups [scan_flops_by_group $block [expr {!$replaced}]]

set total 0
set shortest 1000000
set longest 0
dict for {group flops} $groups {
  set count [llength $flops]
  incr total $count
  set shortest [expr {min($shortest, $count / 4)}]
  set longest [expr {max($longest, ($count + 3) / 4)}]
  puts "group $group: $count scan flip-flops, chains of [expr {$count / 4}] to [expr {($count + 3) / 4}]"
}
puts "total: $total scan flip-flops, a quarter is [expr {$total / 4.0}]"
if {$total == 0} {
  puts "SCAN GROUPS FAIL: no flip-flops found"
  exit 1
}
if {$longest - $shortest > 1} {
  puts "SCAN GROUPS FAIL: chains would range from $shortest to $longest flops"
  exit 1
}
puts "SCAN GROUPS PASS: chains of $shortest to $longest flops"
