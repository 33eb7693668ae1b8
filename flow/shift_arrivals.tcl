# Shift clocks' mean arrivals at one corner
#
# Prints SHIFT_MEANS corner mean0 mean1 mean2 mean3, in ns, the mean arrival of shift_clk0 to
# shift_clk3 at their registers, taken as the constraints' at_mean_arrival takes them (sign-off's SDC
# helper, which constraints/shift.sdc sources), and SHIFT_REG corner mean count mean count for the
# register port's flops and the rest of group 3.

source [file join [file dirname [info script]] shift_session.tcl]

# Take every clock's register latencies in one pass, as at_mean_arrival does for one clock (about two
# minutes a pass on the extracted parasitics), and average them for each shift clock
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
for {set group 0} {$group < 4} {incr group} {
  if {![dict exists $latencies shift_clk$group]} {
    utl::error FLW 915 "shift_clk$group reaches no register."
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies shift_clk$group] {
    dict for {name time} $corners {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  lappend means [format %.4f [sta::time_sta_ui [expr {$sum / $count}]]]
}
puts "SHIFT_MEANS $corner [join $means { }]"

# Split group 3 into the register port's flops and the rest
source flow/scan_groups.tcl
set sums {reg 0.0 core 0.0}
set counts {reg 0 core 0}
foreach inst [dict get [scan_flops_by_group [ord::get_db_block]] 3] {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times shift_clk3]} continue
  set root [scan_root_of_net [[$inst findITerm CLK] getNet]]
  dict for {name time} [dict get $times shift_clk3] {
    dict set sums $root [expr {[dict get $sums $root] + $time}]
    dict incr counts $root
  }
}
foreach root {reg core} {
  if {![dict get $counts $root]} {
    utl::error FLW 918 "No $root flop of group 3 takes shift_clk3."
  }
}
puts [format "SHIFT_REG %s %.4f %d %.4f %d" $corner \
  [sta::time_sta_ui [expr {[dict get $sums reg] / [dict get $counts reg]}]] [dict get $counts reg] \
  [sta::time_sta_ui [expr {[dict get $sums core] / [dict get $counts core]}]] [dict get $counts core]]
