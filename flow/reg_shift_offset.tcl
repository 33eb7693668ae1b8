# Register port shift offset
#
# In shift mode the register port's flops and group 3's take the same shift clock, each through its
# own shift gate, merge gate and clock mux. The balance at the clock tree stage (reg_branch.tcl)
# measures both branches below their muxes in func mode, and misses the longer path above group 3's
# mux. Run r21's sign-off put the register port's flops 0.377 ns ahead of the shift_clk3 port
# registers' mean at slow and 0.226 ns at fast. The short paths from them into group 3 missed hold at
# fast by up to 0.080 ns (u_reg_if.request_wdata into u_reg_file, u_reg_if.request_toggle into its
# synchronizer, u_reg_if.reg_rdata to its ports), while the short paths from group 3 back into them
# kept 0.157 ns at fast and 0.310 ns at slow (u_reg_file.ack_toggle into u_reg_if.u_ack_sync.meta).
# A delay of about 0.25 ns at slow, about 0.1 ns at fast, sits inside both windows. Full balance
# (about 0.6 ns at slow) would break the paths back.
#
# Delay the branch at the end of its delay chain with sg13g2_buf_16 stages, whose delay scales over
# the corners as the tree's own buffers do, until the register port's flops arrive the set amount
# later at slow. Every register port flop moves by the same amount, so the reg_clk port skew and
# the reg_clk paths do not change. Sourced by eco.tcl, which estimates the returned nets again.
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]

# Return the last stage of the register port branch's delay chain, or its mux
proc reg_shift_chain_end {} {
  set end [clock_mux u_scan_clock.u_reg_select.u_cell]
  while {1} {
    set output [$end findITerm X]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match clk_reg_port_delay_* [$next getName]]} break
    set end $next
  }
  return $end
}

proc reg_shift_mean {flops} {
  set sum 0.0
  set count 0
  foreach inst $flops {
    set time [clock_arrival [$inst getName]/CLK reg_clk]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 967 "No reg_clk arrival at the register port's flops."
  }
  return [expr {$sum / $count}]
}

# Add stages to the chain's end and return the names of the nets that the caller must estimate again
proc reg_shift_add {count} {
  set nets {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set end [reg_shift_chain_end]
    lappend nets [[[$end findITerm X] getNet] getName]
    set buffer [delay_clock_branch $end clk_reg_port sg13g2_buf_16]
    lappend nets [[[$buffer findITerm X] getNet] getName]
  }
  return $nets
}
