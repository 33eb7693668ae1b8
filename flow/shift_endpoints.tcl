# Shift mode endpoints near a miss at one corner
#
# Prints SHIFT_HOLD corner pin slack for every hold endpoint below SHIFT_HOLD_MARGIN, and
# SHIFT_MACRO corner pin slack for every setup endpoint of a path from core_clk (the macros'
# outputs, bounded in shift mode like a crossing) below SHIFT_MACRO_MARGIN, in ns, then SHIFT_DONE.

source [file join [file dirname [info script]] shift_session.tcl]

foreach {kind delay from margin} [list HOLD min {} $::env(SHIFT_HOLD_MARGIN) \
    MACRO max [get_clocks core_clk] $::env(SHIFT_MACRO_MARGIN)] {
  set options [list -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend options -from $from
  }
  foreach end [find_timing_paths {*}$options] {
    set pin [get_property $end endpoint]
    puts [format "SHIFT_%s %s %s %.4f" $kind $corner [get_full_name $pin] [get_property $end slack]]
  }
}
puts "SHIFT_DONE $corner"
