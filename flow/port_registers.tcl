# Port registers

# Return the single buffer on a port's net and the net beyond it, or nothing and the net itself
proc past_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && $other ne $net && ![$other isSpecial]} {
          return [list $inst $other]
        }
      }
    }
  }
  return [list {} $net]
}

# Return the flops that a port reaches directly, after its buffer: the flops whose D is an input
# port's only load, or the flop whose Q drives an output port
proc port_flops {bterm} {
  lassign [past_buffer [$bterm getNet]] buffer net
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set is_flop [string match sg13g2_*df* [[$inst getMaster] getName]]
    set pin [[$iterm getMTerm] getName]
    if {[$bterm getIoType] eq "INPUT"} {
      if {$inst eq $buffer} continue
      if {!$is_flop || $pin ne "D"} {
        return {}
      }
      lappend flops $inst
    } elseif {[$iterm isOutputSignal]} {
      if {!$is_flop} {
        return {}
      }
      lappend flops $inst
    }
  }
  if {[llength $flops] > 4} {
    return {}
  }
  return [concat $buffer $flops]
}
