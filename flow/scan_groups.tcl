# Scan groups of the flip-flops

# Return the scan group that clocks a net: the group's OR gate found by walking back through
# clock gates and buffers, group 3 for the register port's clock, or -1 for any other root
proc scan_group_of_net {net} {
  global scan_group_cache scan_root_cache
  set start [$net getName]
  if {[info exists scan_group_cache($start)]} {
    return $scan_group_cache($start)
  }
  set group -1
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^u_scan_clock\.gen_group\\?\[(\d)\\?\]\.u_merge\.} $name -> group]} {
      set root core
      break
    }
    if {[regexp {^u_scan_clock\.u_reg_merge\.} $name]} {
      set group 3
      set root reg
      break
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  set scan_group_cache($start) $group
  set scan_root_cache($start) $root
  return $group
}

# Return core or reg for the functional clock behind a net that scan_group_of_net has traced
proc scan_root_of_net {net} {
  global scan_root_cache
  scan_group_of_net $net
  return $scan_root_cache([$net getName])
}

# Return the scan flip-flops as a dict from group to instance list. Before scan replacement, pass
# every flip-flop that will be replaced, which leaves out the shift clock divider and the first stage
# of each synchronizer.
proc scan_flops_by_group {block {before_replacement 0}} {
  set groups [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$before_replacement} {
      if {![string match sg13g2_*df* $master]} continue
      if {[string match u_scan_clock.shift_clk* [$inst getName]]} continue
      if {[string match *.meta* [$inst getName]]} continue
    } elseif {![string match sg13g2_sdf* $master]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 941 "Scan flip-flop [$inst getName] has no clock."
    }
    set group [scan_group_of_net $net]
    if {$group < 0} {
      utl::error FLW 942 "Scan flip-flop [$inst getName] is clocked from outside the scan groups."
    }
    dict lappend groups $group $inst
  }
  return $groups
}
