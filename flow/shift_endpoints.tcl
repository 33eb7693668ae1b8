# Shift mode endpoints near a miss at one corner
#
# Prints SHIFT_HOLD corner pin slack for every hold endpoint of a path between registers below
# SHIFT_HOLD_MARGIN, and SHIFT_MACRO corner pin slack for every setup endpoint of a path from
# core_clk (the macros' outputs, bounded in shift mode like a crossing) below SHIFT_MACRO_MARGIN,
# in ns, then SHIFT_DONE. Paths from and to ports are left out: the session reads the constraints
# with ideal clocks, so its port delays do not count from the registers' mean clock arrival as
# sign-off's do. In run r30 that put the scan_in paths into the chains' first flops at down to
# -1.67 ns of hold, where sign-off of r29 had found no miss.

source [file join [file dirname [info script]] shift_session.tcl]

foreach {kind delay from to margin} [list HOLD min [all_registers] [all_registers -data_pins] $::env(SHIFT_HOLD_MARGIN) \
    MACRO max [get_clocks core_clk] {} $::env(SHIFT_MACRO_MARGIN)] {
  set options [list -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
    -from $from]
  if {$to ne ""} {
    lappend options -to $to
  }
  foreach end [find_timing_paths {*}$options] {
    set pin [get_property $end endpoint]
    puts [format "SHIFT_%s %s %s %.4f" $kind $corner [get_full_name $pin] [get_property $end slack]]
  }
}
puts "SHIFT_DONE $corner"
