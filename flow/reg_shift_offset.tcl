# Register port shift offset
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]

# Return the last stage of the register port branch's delay chain, or its OR gate
proc reg_shift_chain_end {} {
  set end [group_clock_cell u_scan_clock.u_reg_merge.u_cell]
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

# Add sg13g2_buf_16 stages, whose delay scales over the corners as the tree's own buffers do, to the
# chain's end. Return the names of the nets that the caller must estimate again.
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
