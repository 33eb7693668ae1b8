# Macro clock advance

# Clock the macros this far (ns) ahead of the registers' mean arrival at slow, by shortening the
# delay chains that the tree builder adds to balance them against the registers
set advance 1.0

source [file join [file dirname [info script]] clock_arrival.tcl]

proc macro_clock_pins {} {
  set pins {}
  foreach pin [get_pins {*u_macro/A_CLK *u_macro/B_CLK *u_macro/A_BIST_CLK *u_macro/B_BIST_CLK}] {
    lappend pins [get_full_name $pin]
  }
  return $pins
}

proc report_advance {stage} {
  set mean [mean_clock_arrival core_clk slow]
  set times {}
  foreach pin [macro_clock_pins] {
    set time [clock_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::warning FLW 972 "No clock arrival at the macros' clock pins."
    return
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  utl::info FLW 971 [format "Clock at slow, %s: registers %.3f ns on the mean, macros %.3f to %.3f ns, so %.3f to %.3f ns ahead." \
    $stage $mean $earliest $latest [expr {$mean - $latest}] [expr {$mean - $earliest}]]
}

# Follow a clock net down through buffers to its sink pins
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_buf* [$master getName]]} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net_of {name} {
  return [output_net [[ord::get_db_block] findInst $name]]
}

# Chains of delay buffers that clock macros alone, each as {head names macro_pins}
proc macro_chains {} {
  set block [ord::get_db_block]
  set delay_buffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      dict set delay_buffers [$inst getName] $inst
    }
  }
  set chains {}
  dict for {name inst} $delay_buffers {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[dict exists $delay_buffers $driver]} continue

    # Walk the chain while each buffer drives the next one alone
    set names [list $name]
    while {1} {
      set loads {}
      foreach iterm [[output_net_of [lindex $names end]] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [[$iterm getInst] getName]
        }
      }
      if {[llength $loads] != 1 || ![dict exists $delay_buffers [lindex $loads 0]]} break
      lappend names [lindex $loads 0]
    }
    set sinks [clock_sinks [output_net_of [lindex $names end]]]
    set macro_pins [lsearch -all -inline -glob $sinks *u_macro/*CLK]
    if {[llength $sinks] && [llength $macro_pins] == [llength $sinks]} {
      lappend chains [list $name $names $macro_pins]
    }
  }
  return $chains
}

report_advance "as built"
set target [expr {[mean_clock_arrival core_clk slow] - $advance}]

# Shorten the chains in passes. Each takes out the stages that bring its earliest macro to the
# target, so that no macro runs ahead of it, and a chain waits while one above it is shortened.
set total 0
for {set pass 0} {$pass < 4} {incr pass} {
  set cuts {}
  foreach chain [macro_chains] {
    lassign $chain head names macro_pins
    set first [clock_arrival $head/A]
    set last [clock_arrival [lindex $names end]/X]
    set earliest {}
    foreach pin $macro_pins {
      set time [clock_arrival $pin]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
      }
    }
    if {$first eq "" || $last eq "" || $earliest eq ""} continue
    set stage [expr {($last - $first) / [llength $names]}]
    if {$stage <= 0} continue
    set count [expr {min([llength $names], max(0, int(floor(($earliest - $target) / $stage + 0.5))))}]
    if {$count} {
      lappend cuts [list $macro_pins [lrange $names 0 [expr {$count - 1}]]]
    }
  }
  set removed {}
  foreach cut $cuts {
    lassign $cut macro_pins names
    set nested 0
    foreach other $cuts {
      set outer [lindex $other 0]
      if {[llength $outer] > [llength $macro_pins] && [lsearch -exact $outer [lindex $macro_pins 0]] >= 0} {
        set nested 1
      }
    }
    if {!$nested} {
      lappend removed {*}$names
    }
  }
  if {![llength $removed]} break
  remove_buffers {*}$removed
  estimate_parasitics -placement
  incr total [llength $removed]
}
utl::info FLW 973 "Removed $total delay buffers ahead of the macros."

# Move a macro clock pin that is still late, behind a chain that also clocks registers, to the
# nearest clock net that reaches other macro pins near the target
set block [ord::get_db_block]
set moved 0
foreach pin [macro_clock_pins] {
  set time [clock_arrival $pin]
  if {$time eq "" || $time < $target + 0.2} continue
  lassign [split $pin /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best {}
  foreach other [macro_clock_pins] {
    set other_time [clock_arrival $other]
    if {$other_time eq "" || $other_time > $target + 0.2} continue
    lassign [split $other /] other_inst other_pin
    set net [[[$block findInst $other_inst] findITerm $other_pin] getNet]
    if {[llength [$net getITerms]] > 8} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect [lindex $best 1]
  incr moved
}
utl::info FLW 974 "Moved $moved late macro clock pins to earlier clock nets."
estimate_parasitics -placement
report_advance "advanced"
