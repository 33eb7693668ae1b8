# Clock arrival at a pin

# Return a clock's rising arrival at a pin at the slow corner in ns, or nothing if the clock does
# not reach it
proc clock_arrival {pin {clock core_clk}} {
  # Bring the arrivals up to date after an edit of the tree
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}
