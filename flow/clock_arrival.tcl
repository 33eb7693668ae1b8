# Clock arrival at a pin

# Return the rising core_clk arrival at a pin at the slow corner in ns, or nothing if core_clk does
# not reach it
proc clock_arrival {pin} {
  # Bring the arrivals up to date after an edit of the tree
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $times core_clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}
