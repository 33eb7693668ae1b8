# Scan group clock balance

# The tree builder balances each group's branch below its clock mux on its own, and the group
# means came out 0.7 ns apart. The four shift clocks are 5 ns apart, a quarter of the shift period,
# so the groups need equal insertion delay. Delay every early group at its mux output with a chain
# of buffers until its mean arrival at the slow corner is within 60 ps of the latest group's.
source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

# Return the mean arrival of each group, sampled at every eighth flop
proc group_clock_means {} {
  set means {}
  dict for {group flops} [scan_flops_by_group [ord::get_db_block]] {
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $flops]} {incr index 8} {
      set time [clock_arrival [[lindex $flops $index] getName]/CLK]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    lappend means [expr {$sum / max(1, $count)}]
  }
  return $means
}

# Add one buffer between a clock branch's driver and its loads, so the driver keeps its load, and
# return the buffer
proc delay_clock_branch {driver prefix {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set output [$driver findITerm X]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  set stage 0
  while {[$block findInst "${prefix}_delay_$stage"] ne "NULL"} {
    incr stage
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_delay_$stage"]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $block "${prefix}_delay_net_$stage"]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  foreach iterm $loads {
    $iterm connect $driven
  }
  return $buffer
}

# Return a clock mux instance by name
proc clock_mux {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "No clock mux $name."
  }
  return $inst
}

set means [group_clock_means]
utl::info FLW 982 [format "Scan group means at slow as built: %s ns, spread %.3f ns." \
  [join [lmap mean $means {format %.3f $mean}] " "] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

# Add a buffer at a time to every group more than 60 ps behind the latest, and measure again
set stages {0 0 0 0}
set ends {}
for {set group 0} {$group < 4} {incr group} {
  lappend ends [clock_mux "u_scan_clock.gen_group\\\[$group\\\].u_select.u_cell"]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set latest [tcl::mathfunc::max {*}$means]
  set added 0
  for {set group 0} {$group < 4} {incr group} {
    if {$latest - [lindex $means $group] > 0.06} {
      lset ends $group [delay_clock_branch [lindex $ends $group] "clk_group$group"]
      lset stages $group [expr {[lindex $stages $group] + 1}]
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  set means [group_clock_means]
}
utl::info FLW 983 "Scan group delay buffers: [join $stages " "]."
utl::info FLW 984 [format "Scan group means at slow balanced: %s ns, spread %.3f ns." \
  [join [lmap mean $means {format %.3f $mean}] " "] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

# Register port branch of group 3

# In shift mode the register port's flops take shift_clk3 through their own clock mux, whose branch
# is far shorter than group 3's core branch, so they shifted about 3 ns ahead of the group. Delay
# the branch below its mux until its insertion from the mux output is within 60 ps of group 3's,
# with delay cells first and buffers for the last steps.
# The register port's budgets count from reg_clk's own mean arrival, so func mode loses nothing.
proc reg_branch_flops {} {
  set flops {}
  foreach inst [dict get [scan_flops_by_group [ord::get_db_block]] 3] {
    if {[scan_root_of_net [[$inst findITerm CLK] getNet]] eq "reg"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc branch_insertion {flops clock mux_pin} {
  set sum 0.0
  set count 0
  foreach inst $flops {
    set time [clock_arrival [$inst getName]/CLK $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 985 "No $clock arrival at the flops below $mux_pin."
  }
  return [expr {$sum / $count - [clock_arrival $mux_pin $clock]}]
}

set group3_flops {}
set group3_all [dict get [scan_flops_by_group [ord::get_db_block]] 3]
for {set index 0} {$index < [llength $group3_all]} {incr index 4} {
  set inst [lindex $group3_all $index]
  if {[scan_root_of_net [[$inst findITerm CLK] getNet]] eq "core"} {
    lappend group3_flops $inst
  }
}
set reg_flops [reg_branch_flops]
set group3_mux "u_scan_clock.gen_group\\\[3\\\].u_select.u_cell/X"
set reg_mux "u_scan_clock.u_reg_select.u_cell/X"
set group3_insertion [branch_insertion $group3_flops core_clk $group3_mux]
set reg_insertion [branch_insertion $reg_flops reg_clk $reg_mux]
utl::info FLW 986 [format "Insertion below the mux at slow: group 3 %.3f ns, register port %.3f ns (%d flops)." \
  $group3_insertion $reg_insertion [llength $reg_flops]]
set reg_stages 0
set reg_end [clock_mux u_scan_clock.u_reg_select.u_cell]
foreach {master step} {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_16 0.06} {
  while {$group3_insertion - $reg_insertion > $step && $reg_stages < 60} {
    set reg_end [delay_clock_branch $reg_end clk_reg_port $master]
    incr reg_stages
    estimate_parasitics -placement
    set reg_insertion [branch_insertion $reg_flops reg_clk $reg_mux]
  }
}
utl::info FLW 987 [format "Register port delay buffers: %d; insertion below the mux %.3f ns against group 3's %.3f ns." \
  $reg_stages $reg_insertion $group3_insertion]
