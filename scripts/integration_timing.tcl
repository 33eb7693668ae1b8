# Integration timing figures

# Check the inputs
foreach name {FIGURES_ODB FIGURES_SPEF FIGURES_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FIGURES FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(FIGURES_ODB) $::env(FIGURES_SPEF) $::env(FIGURES_LIBS) constraints/func.sdc] {
  if {![file readable $file]} {
    puts "FIGURES FAIL: cannot read $file"
    exit 1
  }
}

# Load the final database with sign-off's parasitics
foreach library $::env(FIGURES_LIBS) {
  read_liberty $library
}
read_db $::env(FIGURES_ODB)
read_spef $::env(FIGURES_SPEF)
set ::clock_tree_built 1
source constraints/func.sdc

# Read the parasitics again, because the arrivals the constraints asked for were computed before
# set_load, and the timer keeps each net's reduced model from then
read_spef $::env(FIGURES_SPEF)
set sta_recovery_removal_checks_enabled 1
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Report the outline
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {label box} [list die $die core $core] {
  puts [format "FIG outline %s %.2f %.2f %.2f %.2f" $label [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Return the rising clock arrival at a pin, midway between its early and late arrival as the
# constraints take it
proc rising_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return ""
  }
  set corners [dict get $times $clock]
  if {[dict size $corners] != 1} {
    puts "FIGURES FAIL: $pin has arrivals at [dict size $corners] corners"
    exit 1
  }
  return [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

# Report the registers' mean arrival of each clock
foreach clock {core_clk reg_clk scan_clk} {
  puts [format "FIG mean %s %.4f" $clock [mean_clock_arrival $clock]]
}

# Report the macro clock pins
set count 0
foreach pin [get_pins {*u_macro/A_CLK *u_macro/B_CLK}] {
  set name [get_full_name $pin]
  set time [rising_arrival $name core_clk]
  if {$time eq ""} {
    puts "FIGURES FAIL: no core_clk arrival at $name"
    exit 1
  }
  puts [format "FIG macro_clock %s %.4f" $name $time]
  incr count
}
puts "FIGURES macro clock pins: $count"

# Find the worst setup and hold path through every signal port
proc worst_path {port direction side} {
  set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side_option $port -path_delay $side] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
      set worst [list $slack [get_full_name [get_property $path $end]]]
    }
  }
  if {$worst eq ""} {
    return {none -}
  }
  return [list [format %.4f [lindex $worst 0]] [lindex $worst 1]]
}

set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in {core_clk reg_clk scan_clk}} continue
  lassign [worst_path $port $direction max] setup setup_far
  lassign [worst_path $port $direction min] hold hold_far
  puts "FIG port $name $direction $setup $hold $setup_far $hold_far"
  incr count
}
puts "FIGURES ports: $count"
puts "FIGURES SESSION DONE"
