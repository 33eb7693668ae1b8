# Shift group balance

# The shift means are measured one corner a process (flow/shift_arrivals.tcl), because with several
# corners in one session a divided clock gets the slow corner's latency up to its divider at fast.
set ::shift_master sg13g2_buf_4
set ::shift_max_stages 12
# A delay cell, whose delay scales from slow to fast by a little more than a buffer stage's
set ::shift_slow_master sg13g2_dlygate4sd3_1
set ::shift_project [file normalize [file join [file dirname [info script]] ..]]
# Cells that the balance or the trim creates are left free for the legalization (flow/eco_route.tcl),
# also when a cell of the same name and master stood there before: on r32's layout the trim's
# measurement took each delay cell out and put it back, and the legalization, which locks unchanged
# cells, then kept three of them on top of their neighbours (DPL-0033).
if {![info exists ::eco_moved]} {
  set ::eco_moved [dict create]
}

# The extraction that the measurements read: the ECO's input, or a later round's input
if {![info exists ::shift_spef_stem]} {
  set ::shift_spef_stem 5_eco_in
}
# Whether a driver swap counts its nets as changed for the measurements: in the first ECO every
# net of the branches is estimated anyway, while the trim keeps the extraction of a net whose driver
# it only swaps in place
set ::shift_swap_touches 1
# A later round trims the branches when the groups' means spread more than this at either corner, or
# the register port's flops lie further than the port limit from the rest of group 3, in ns
set ::shift_trim_target 0.025
set ::shift_trim_port 0.1

# Run a shift mode script on the database as it now stands, at slow and fast, one process a corner
# (flow/shift_session.tcl), with further environment settings. touched names the nets changed since
# the extraction. Return a dict from corner to the script's output.
proc shift_children {tag touched script {settings {}}} {
  set results $::env(RESULTS_DIR)
  set db $results/5_eco_shift_$tag.odb
  write_db $db
  set nets $results/5_eco_shift_${tag}_nets.txt
  set file [open $nets w]
  puts $file [join [lsort -unique $touched] "\n"]
  close $file
  set commands ""
  foreach corner {slow fast} {
    append commands [format {env SHIFT_CORNER=%s SHIFT_DB=%s SHIFT_PROJECT=%s SHIFT_SPEF=%s SHIFT_NETS_FILE=%s %s %s -exit -no_init -no_splash -threads 1 %s > %s 2>&1 &
} $corner $db $::shift_project $results/${::shift_spef_stem}_$corner.spef $nets $settings $::env(OPENROAD_EXE) \
      $::shift_project/flow/$script $results/5_eco_shift_${tag}_$corner.log]
  }
  append commands "wait\n"
  exec sh -c $commands
  file delete $db $nets
  set outputs [dict create]
  foreach corner {slow fast} {
    set file [open $results/5_eco_shift_${tag}_$corner.log]
    dict set outputs $corner [read $file]
    close $file
  }
  return $outputs
}

# Mean shift arrivals of the database as it now stands, at slow and fast, as a dict from corner to
# the four means in ns
proc shift_measure {tag touched} {
  set outputs [shift_children $tag $touched shift_arrivals.tcl]
  set means [dict create]
  foreach corner {slow fast} {
    set log $::env(RESULTS_DIR)/5_eco_shift_${tag}_$corner.log
    set text [dict get $outputs $corner]
    if {![regexp -line "^SHIFT_MEANS $corner (\\S+) (\\S+) (\\S+) (\\S+)$" $text -> m0 m1 m2 m3]} {
      utl::error FLW 933 "The $corner shift arrival measurement gave no means, see $log."
    }
    dict set means $corner [list $m0 $m1 $m2 $m3]
    if {![regexp -line "^SHIFT_REG $corner (\\S+) (\\d+) (\\S+) (\\d+)$" $text -> reg reg_count core core_count]} {
      utl::error FLW 936 "The $corner shift arrival measurement gave no register port mean, see $log."
    }
    dict set means reg_$corner $reg
    dict set means core_$corner $core
  }
  return $means
}

proc shift_spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc shift_report {label means} {
  foreach corner {slow fast} {
    utl::info FLW 934 [format "Shift means %s at %s: %s ns, spread %.3f ns; register port %.3f ns, rest of group 3 %.3f ns." \
      $label $corner [join [lmap mean [dict get $means $corner] {format %.3f $mean}] " "] \
      [shift_spread [dict get $means $corner]] [dict get $means reg_$corner] [dict get $means core_$corner]]
  }
}

# The output pin at the end of a branch's shift chain: the shift gate's, or its last stage's. A
# branch is a group's number, or reg for the register port.
proc shift_chain_end {group} {
  set block [ord::get_db_block]
  if {$group eq "reg"} {
    set gate [$block findInst "u_scan_clock.u_reg_shift_gate.u_cell"]
  } else {
    set gate [$block findInst "u_scan_clock.gen_group\\\[$group\\\].u_shift_gate.u_cell"]
  }
  if {$gate eq "NULL"} {
    utl::error FLW 935 "No shift gate for branch $group."
  }
  set output [$gate findITerm GCLK]
  while {1} {
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1 || ![string match "clk_shift${group}_*" [[[lindex $loads 0] getInst] getName]]} {
      return $output
    }
    set output [[[lindex $loads 0] getInst] findITerm X]
  }
}

# The number of a group's stages of a kind (copy or delay)
proc shift_stage_count {group kind} {
  set count 0
  while {[[ord::get_db_block] findInst "clk_shift${group}_${kind}_$count"] ne "NULL"} {
    incr count
  }
  return $count
}

# Add one stage of a master at the end of a group's chain, beside the shift gate. Return the names of
# the nets that it changed.
proc shift_add_stage {group kind master} {
  set block [ord::get_db_block]
  set output [shift_chain_end $group]
  set net [$output getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  set stage [shift_stage_count $group $kind]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clk_shift${group}_${kind}_$stage"]
  dict set ::eco_moved [$buffer getName] 1
  $buffer setLocation {*}[[$output getInst] getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $block "clk_shift${group}_${kind}_net_$stage"]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  foreach iterm $loads {
    $iterm connect $driven
  }
  return [list [$net getName] [$driven getName]]
}

# Remove the last delay stage, at the end of a group's chain. Return the name of the net that now
# drives its loads.
proc shift_remove_stage {group} {
  set block [ord::get_db_block]
  set buffer [$block findInst "clk_shift${group}_delay_[expr {[shift_stage_count $group delay] - 1}]"]
  return [[eco_remove_buffer $buffer] getName]
}

# Put a new cell of a master ahead of a stage, at its place, left free for the legalization. Return
# the names of the nets that changed.
proc shift_insert_ahead {stage master name} {
  set input [$stage findITerm A]
  set net [$input getNet]
  set driven [eco_buffer_loads $master $net [list $input] {*}[$stage getLocation] $name]
  dict set ::eco_moved $name 1
  return [list [$net getName] $driven]
}

# Put a branch's delay cell (count 1) ahead of its first delay stage, or take it out (count 0).
# Return the names of the nets that changed.
proc shift_set_slow {group count} {
  set block [ord::get_db_block]
  set slow [$block findInst "clk_shift${group}_slow_0"]
  set first [$block findInst "clk_shift${group}_delay_0"]
  if {$first eq "NULL"} {
    utl::error FLW 919 "Branch $group has no delay stage ahead of which a delay cell could go."
  }
  if {$count && $slow eq "NULL"} {
    return [shift_insert_ahead $first $::shift_slow_master "clk_shift${group}_slow_0"]
  }
  if {!$count && $slow ne "NULL"} {
    return [list [[eco_remove_buffer $slow] getName]]
  }
  return {}
}

# Give a branch count front stages (sg13g2_buf_4) ahead of its delay cell and its delay stages,
# adding or taking out the last added. The trim adds its stages there, because a stage at the chain's
# end takes over the routed wire to the OR gate, which the measurement can then only estimate on
# placement: on r32's layout a further stage there read 0.245 ns at slow on the register port's 1 mm
# wire. Return the names of the nets that changed.
proc shift_set_front {group count} {
  set block [ord::get_db_block]
  set changed {}
  while {[shift_stage_count $group front] < $count} {
    set stage [shift_stage_count $group front]
    set next [$block findInst "clk_shift${group}_slow_0"]
    if {$next eq "NULL"} {
      set next [$block findInst "clk_shift${group}_delay_0"]
    }
    if {$stage > 0} {
      set next [$block findInst "clk_shift${group}_front_[expr {$stage - 1}]"]
    }
    if {$next eq "NULL"} {
      utl::error FLW 953 "Branch $group has no stage ahead of which a front stage could go."
    }
    lappend changed {*}[shift_insert_ahead $next $::shift_master "clk_shift${group}_front_$stage"]
  }
  while {[shift_stage_count $group front] > $count} {
    set buffer [$block findInst "clk_shift${group}_front_[expr {[shift_stage_count $group front] - 1}]"]
    lappend changed [[eco_remove_buffer $buffer] getName]
  }
  return $changed
}

# Give each group a number of delay stages, at least one, and a master for the last, which drives
# the wire to the OR gate; the others are sg13g2_buf_4. configs holds a {driver count slow front}
# list for each group, slow (0 if left out) the number of delay cells ahead of the stages, 0 or 1,
# and front (0 if left out) the trim's stages ahead of those. Return the changed nets' names, with
# those of changed, that still exist.
proc shift_set_configs {configs changed {groups {0 1 2 3}}} {
  set block [ord::get_db_block]
  foreach group $groups config $configs {
    lassign $config driver count slow front
    while {[shift_stage_count $group delay] < $count} {
      lappend changed {*}[shift_add_stage $group delay $::shift_master]
    }
    while {[shift_stage_count $group delay] > $count} {
      lappend changed [shift_remove_stage $group]
    }
    for {set stage 0} {$stage < $count} {incr stage} {
      set inst [$block findInst "clk_shift${group}_delay_$stage"]
      set master [expr {$stage == $count - 1 ? $driver : $::shift_master}]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {$::shift_swap_touches} {
          lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
        }
      }
    }
    lappend changed {*}[shift_set_slow $group [expr {$slow eq "" ? 0 : $slow}]]
    lappend changed {*}[shift_set_front $group [expr {$front eq "" ? 0 : $front}]]
  }
  return [lmap name [lsort -unique $changed] {
    if {[$block findNet $name] eq "NULL"} continue
    set name
  }]
}

# The tree builder's delay buffers between core_clk and a group's functional clock gate: the cells
# named delaybuf_* on the gate's clock path, with their masters
proc core_delay_chain {group} {
  set block [ord::get_db_block]
  set gate [$block findInst "u_scan_clock.gen_group\\\[$group\\\].u_core_gate.u_cell"]
  if {$gate eq "NULL"} {
    utl::error FLW 916 "No functional clock gate for group $group."
  }
  set masters {}
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $masters
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      lappend masters [[$inst getMaster] getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      return $masters
    }
    set net [$input getNet]
  }
  utl::error FLW 917 "The clock path of group $group's functional gate does not end."
}

# The configurations, a {driver count cells} list for each group, whose modelled means give the
# smallest of the larger spread of the two corners, each stage counted as 0.5 ps more and a delay cell
# as 2 ps, so that a common delay on every group is only added where it pays. A group's model is its
# mean with one sg13g2_buf_4 stage, plus the measured change for each other driver, plus the measured
# delay of a further stage for each stage beyond the first, plus the measured delay of the delay cell
# if it has one. The delay cell's delay scales from slow to fast a little differently from a
# stage's, which gives the two corners' spreads a second handle. Return the configurations and the
# modelled spread.
proc shift_best_configs {base deltas steps slows} {
  # Each group's candidates: {config slow fast penalty}
  set candidates {}
  foreach group {0 1 2 3} {
    set row {}
    foreach cells {0 1} {
      dict for {driver delta} $deltas {
        for {set count 1} {$count <= $::shift_max_stages} {incr count} {
          set slow [expr {[lindex [dict get $base slow] $group] + [lindex [dict get $delta slow] $group]
            + ($count - 1) * [lindex [dict get $steps slow] $group] + $cells * [lindex [dict get $slows slow] $group]}]
          set fast [expr {[lindex [dict get $base fast] $group] + [lindex [dict get $delta fast] $group]
            + ($count - 1) * [lindex [dict get $steps fast] $group] + $cells * [lindex [dict get $slows fast] $group]}]
          lappend row [list [list $driver $count $cells] $slow $fast [expr {0.0005 * $count + 0.002 * $cells}]]
        }
      }
    }
    lappend candidates $row
  }
  set best ""
  set best_cost 1e9
  set best_spread 0
  foreach c0 [lindex $candidates 0] {
    lassign $c0 k0 s0 f0 p0
    foreach c1 [lindex $candidates 1] {
      lassign $c1 k1 s1 f1 p1
      set s01max [expr {max($s0, $s1)}]
      set s01min [expr {min($s0, $s1)}]
      set f01max [expr {max($f0, $f1)}]
      set f01min [expr {min($f0, $f1)}]
      # A pair that alone spreads beyond the best cost cannot win
      if {max($s01max - $s01min, $f01max - $f01min) + $p0 + $p1 >= $best_cost} continue
      foreach c2 [lindex $candidates 2] {
        lassign $c2 k2 s2 f2 p2
        set s012max [expr {max($s01max, $s2)}]
        set s012min [expr {min($s01min, $s2)}]
        set f012max [expr {max($f01max, $f2)}]
        set f012min [expr {min($f01min, $f2)}]
        if {max($s012max - $s012min, $f012max - $f012min) + $p0 + $p1 + $p2 >= $best_cost} continue
        foreach c3 [lindex $candidates 3] {
          lassign $c3 k3 s3 f3 p3
          set spread [expr {max(max($s012max, $s3) - min($s012min, $s3), max($f012max, $f3) - min($f012min, $f3))}]
          set cost [expr {$spread + $p0 + $p1 + $p2 + $p3}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best_spread $spread
            set best [list $k0 $k1 $k2 $k3]
          }
        }
      }
    }
  }
  return [list $best $best_spread]
}

# The means with group 3's replaced by that of its flops outside the register port
proc shift_core_means {means} {
  set core [dict create]
  foreach corner {slow fast} {
    dict set core $corner [lreplace [dict get $means $corner] 3 3 [dict get $means core_$corner]]
  }
  return $core
}

# Balance the four groups' shift means, and the register port's flops against the rest of group 3.
# touched names the nets that the session has changed since the extraction. Return the names of the
# nets that the balance changed or added.
#
# First each group's shift branch gets a copy of the delay buffers that the tree builder put above
# its functional gate, so that the shift side makes up for the groups' different trees with the same
# cells, which scale over the corners alike, and one sg13g2_buf_4 stage that drives the wire to the
# OR gate. The register port's shift gate gets an sg13g2_buf_8 beside it, since it drives a wire of
# about 1 mm to the port's OR gate. Then each branch's delay is set from measured figures: the
# change from a further sg13g2_buf_4 stage, and from an sg13g2_buf_8 as the wire's driver, which gives
# steps finer than a stage.
proc shift_balance {touched} {
  set start [clock seconds]
  set changed {}
  set copies {}
  foreach group {0 1 2 3} {
    set masters [core_delay_chain $group]
    lappend copies [llength $masters]
    foreach master $masters {
      lappend changed {*}[shift_add_stage $group copy $master]
    }
  }
  set changed [shift_set_configs [lrepeat 4 [list $::shift_master 1]] $changed]
  set changed [shift_set_configs [list [list sg13g2_buf_8 1]] $changed reg]
  set base [shift_measure 1 [concat $touched $changed]]
  shift_report "with copies of the functional delay buffers ([join $copies { }]) and a driver" $base

  # A further stage, then an sg13g2_buf_8 driver
  set changed [shift_set_configs [lrepeat 4 [list $::shift_master 2]] $changed]
  set changed [shift_set_configs [list [list sg13g2_buf_8 2]] $changed reg]
  set two [shift_measure 2 [concat $touched $changed]]
  shift_report "with two stages" $two
  set changed [shift_set_configs [lrepeat 4 [list sg13g2_buf_8 1]] $changed]
  set changed [shift_set_configs [list [list sg13g2_buf_8 1]] $changed reg]
  set stronger [shift_measure 3 [concat $touched $changed]]
  shift_report "with sg13g2_buf_8 driving the wire" $stronger
  set changed [shift_set_configs [lrepeat 4 [list $::shift_master 1 1]] $changed]
  set changed [shift_set_configs [list [list sg13g2_buf_8 1 1]] $changed reg]
  set delayed [shift_measure 7 [concat $touched $changed]]
  shift_report "with a $::shift_slow_master ahead of one stage" $delayed

  # Model group 3 by its flops outside the register port
  set base_core [shift_core_means $base]
  set two_core [shift_core_means $two]
  set stronger_core [shift_core_means $stronger]
  set delayed_core [shift_core_means $delayed]
  set steps [dict create]
  set deltas [dict create $::shift_master [dict create slow {0 0 0 0} fast {0 0 0 0}]]
  set slows [dict create]
  set reg_step [dict create]
  set reg_slow [dict create]
  foreach corner {slow fast} {
    dict set steps $corner [lmap b [dict get $base_core $corner] a [dict get $two_core $corner] {expr {$a - $b}}]
    dict set deltas sg13g2_buf_8 $corner [lmap b [dict get $base_core $corner] a [dict get $stronger_core $corner] {expr {$a - $b}}]
    dict set slows $corner [lmap b [dict get $base_core $corner] a [dict get $delayed_core $corner] {expr {$a - $b}}]
    dict set reg_step $corner [expr {[dict get $two reg_$corner] - [dict get $base reg_$corner]}]
    dict set reg_slow $corner [expr {[dict get $delayed reg_$corner] - [dict get $base reg_$corner]}]
    utl::info FLW 937 [format "Shift balance at %s: a further stage adds %s ns, an sg13g2_buf_8 driver %s ns, a delay cell %s ns; a register port stage %.3f ns, its delay cell %.3f ns." \
      $corner [join [lmap s [dict get $steps $corner] {format %.3f $s}] " "] \
      [join [lmap d [dict get $deltas sg13g2_buf_8 $corner] {format %.3f $d}] " "] \
      [join [lmap d [dict get $slows $corner] {format %.3f $d}] " "] [dict get $reg_step $corner] [dict get $reg_slow $corner]]
  }

  # Choose the groups' stages, then the register port's to meet the rest of group 3
  lassign [shift_best_configs $base_core $deltas $steps $slows] next predicted
  lassign [lindex $next 3] driver count cells
  set core_predicted [dict create]
  foreach corner {slow fast} {
    dict set core_predicted $corner [expr {[lindex [dict get $base_core $corner] 3]
      + [lindex [dict get $deltas $driver $corner] 3] + ($count - 1) * [lindex [dict get $steps $corner] 3]
      + $cells * [lindex [dict get $slows $corner] 3]}]
  }
  # The register port's first further stage takes the place of its sg13g2_buf_8 driver as the
  # gate's load, and so adds less than the next (run r31: 0.092 ns at slow, and 0.148 ns too little
  # over six stages when each was counted so); each stage beyond it is counted as group 3's.
  set reg_count 1
  set reg_cells 0
  set reg_best 1e9
  foreach candidate_cells {0 1} {
    for {set candidate 1} {$candidate <= 20} {incr candidate} {
      set off 0.0
      foreach corner {slow fast} {
        set reg [expr {[dict get $base reg_$corner] + ($candidate > 1 ? [dict get $reg_step $corner] : 0.0)
          + max(0, $candidate - 2) * [lindex [dict get $steps $corner] 3]
          + $candidate_cells * [dict get $reg_slow $corner]}]
        set off [expr {max($off, abs($reg - [dict get $core_predicted $corner]))}]
      }
      if {$off < $reg_best - 1e-4} {
        set reg_best $off
        set reg_count $candidate
        set reg_cells $candidate_cells
      }
    }
  }
  utl::info FLW 939 [format "Shift balance: chosen %s, modelled spread %.3f ns; register port %d stages and %d delay cells, modelled within %.3f ns of group 3." \
    $next $predicted $reg_count $reg_cells $reg_best]
  set changed [shift_set_configs $next $changed]
  set changed [shift_set_configs [list [list sg13g2_buf_8 $reg_count $reg_cells]] $changed reg]
  set now [shift_measure 4 [concat $touched $changed]]
  shift_report "as chosen" $now
  utl::info FLW 938 [format "Shift branches: copies %s, stages, drivers and delay cells %s, register port %d stages; means within %.3f ns at slow and %.3f ns at fast; the register port's flops %+.3f ns at slow and %+.3f ns at fast from the rest of group 3; %.1f min." \
    [join $copies " "] $next $reg_count [shift_spread [dict get $now slow]] [shift_spread [dict get $now fast]] \
    [expr {[dict get $now reg_slow] - [dict get $now core_slow]}] [expr {[dict get $now reg_fast] - [dict get $now core_fast]}] \
    [expr {([clock seconds] - $start) / 60.0}]]
  return $changed
}

# The branches' configurations as they stand, {driver count cells front} for each group and for the
# register port
proc shift_current_configs {} {
  set block [ord::get_db_block]
  set configs {}
  foreach group {0 1 2 3 reg} {
    set count [shift_stage_count $group delay]
    set driver [[[$block findInst "clk_shift${group}_delay_[expr {$count - 1}]"] getMaster] getName]
    set cells [expr {[$block findInst "clk_shift${group}_slow_0"] ne "NULL"}]
    lappend configs [list $driver $count $cells [shift_stage_count $group front]]
  }
  return $configs
}

# The larger of the two corners' spreads of the groups' means, and the register port's largest
# distance from the rest of group 3
proc shift_trim_figures {means} {
  set spread 0.0
  set port 0.0
  foreach corner {slow fast} {
    set spread [expr {max($spread, [shift_spread [dict get $means $corner]])}]
    set port [expr {max($port, abs([dict get $means reg_$corner] - [dict get $means core_$corner]))}]
  }
  return [list $spread $port]
}

proc shift_trim_needed {means} {
  lassign [shift_trim_figures $means] spread port
  return [expr {$spread > $::shift_trim_target || $port > $::shift_trim_port}]
}

# Trim the shift branches of a routed layout on its extraction: means measures them as they stand.
# Three measurements on the layout give each branch's change at each corner from a further front
# stage, from the other driver (sg13g2_buf_4 and sg13g2_buf_8 swapped, which keeps every net) and
# from a delay cell put in where a branch has none. Each measurement is undone exactly, so that every
# routed net that the trim does not change keeps its wires: a delay cell taken out and put back
# stands elsewhere once legalized, and in run r34 the branches whose cells the measurement had taken
# out and put back came up to 0.1 ns off the model once routed (the spread went from 0.085 to
# 0.148 ns at slow). Each group then takes up to three more front stages, or up to two fewer of
# those it has, either driver, and a delay cell if it has none, for the smallest modelled spread
# (each change 0.5 ps more), and the register port the same choices to meet the rest of group 3. Stages alone step by 0.122 ns at slow and 0.051 ns at
# fast: on r30's layout (means 0.078 and 0.071 ns apart) a trim by stages alone reached 0.071 ns.
# The first ECO's balance works on the placement estimate of the nets that it adds, and r30's
# sign-off found its means 0.078 ns apart at slow against 0.020 ns on that estimate. Return the
# names of the nets that changed.
proc shift_trim {means} {
  set start [clock seconds]
  set original [shift_current_configs]
  shift_report "before the trim" $means
  set other [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4]
  set variants [dict create \
    stage [lmap config $original {lassign $config driver count cells front; list $driver $count $cells [expr {$front + 1}]}] \
    driver [lmap config $original {lassign $config driver count cells front
      list [expr {[dict exists $other $driver] ? [dict get $other $driver] : $driver}] $count $cells $front}] \
    cells [lmap config $original {lassign $config driver count cells front; list $driver $count 1 $front}]]
  # Each measurement estimates again only the nets that its own change adds or rewires: those of an
  # undone change are as extracted again. In run r35, with every earlier change counted, the delay
  # cell measurement read -0.037 ns on groups 0 and 1, which it did not change.
  set ::shift_swap_touches 0
  set effects [dict create]
  set now_core [shift_core_means $means]
  dict for {name configs} $variants {
    set changed [shift_set_configs [lrange $configs 0 3] {}]
    set changed [shift_set_configs [list [lindex $configs 4]] $changed reg]
    set measured [shift_measure trim_$name $changed]
    set measured_core [shift_core_means $measured]
    foreach corner {slow fast} {
      dict set effects $name $corner [concat \
        [lmap b [dict get $now_core $corner] a [dict get $measured_core $corner] {expr {$a - $b}}] \
        [expr {[dict get $measured reg_$corner] - [dict get $means reg_$corner]}]]
    }
    shift_set_configs [lrange $original 0 3] {}
    shift_set_configs [list [lindex $original 4]] {} reg
  }
  foreach corner {slow fast} {
    utl::info FLW 959 [format "Shift trim at %s: a further front stage %s ns, the other driver %s ns, the delay cell toggled %s ns (groups 0 to 3, register port)." \
      $corner {*}[lmap name {stage driver cells} {join [lmap e [dict get $effects $name $corner] {format %.3f $e}] " "}]]
  }
  # Each branch's candidates: {change slow fast penalty}, change {stages driver cells}
  set candidates {}
  foreach branch {0 1 2 3 4} config $original {
    set row {}
    set base_slow [expr {$branch < 4 ? [lindex [dict get $now_core slow] $branch] : [dict get $means reg_slow]}]
    set base_fast [expr {$branch < 4 ? [lindex [dict get $now_core fast] $branch] : [dict get $means reg_fast]}]
    for {set delta -2} {$delta <= 3} {incr delta} {
      if {[lindex $config 3] + $delta < 0} continue
      foreach swap {0 1} {
        if {$swap && ![dict exists $other [lindex $config 0]]} continue
        foreach toggle [expr {[lindex $config 2] ? {0} : {0 1}}] {
          set slow [expr {$base_slow + $delta * [lindex [dict get $effects stage slow] $branch]
            + $swap * [lindex [dict get $effects driver slow] $branch] + $toggle * [lindex [dict get $effects cells slow] $branch]}]
          set fast [expr {$base_fast + $delta * [lindex [dict get $effects stage fast] $branch]
            + $swap * [lindex [dict get $effects driver fast] $branch] + $toggle * [lindex [dict get $effects cells fast] $branch]}]
          lappend row [list [list $delta $swap $toggle] $slow $fast [expr {0.0005 * (abs($delta) + $swap + $toggle)}]]
        }
      }
    }
    lappend candidates $row
  }
  set best_cost 1e9
  foreach c0 [lindex $candidates 0] {
    foreach c1 [lindex $candidates 1] {
      set s01 [list [lindex $c0 1] [lindex $c1 1]]
      set f01 [list [lindex $c0 2] [lindex $c1 2]]
      if {max([shift_spread $s01], [shift_spread $f01]) >= $best_cost} continue
      foreach c2 [lindex $candidates 2] {
        set s012 [concat $s01 [lindex $c2 1]]
        set f012 [concat $f01 [lindex $c2 2]]
        if {max([shift_spread $s012], [shift_spread $f012]) >= $best_cost} continue
        foreach c3 [lindex $candidates 3] {
          set slows [concat $s012 [lindex $c3 1]]
          set fasts [concat $f012 [lindex $c3 2]]
          set cost [expr {max([shift_spread $slows], [shift_spread $fasts]) + [lindex $c0 3] + [lindex $c1 3] + [lindex $c2 3] + [lindex $c3 3]}]
          if {$cost < $best_cost - 1e-6} {
            set best_cost $cost
            set best [list [lindex $c0 0] [lindex $c1 0] [lindex $c2 0] [lindex $c3 0]]
            set best_core [dict create slow [lindex $c3 1] fast [lindex $c3 2]]
          }
        }
      }
    }
  }
  set reg_best 1e9
  foreach candidate [lindex $candidates 4] {
    set off [expr {max(abs([lindex $candidate 1] - [dict get $best_core slow]), abs([lindex $candidate 2] - [dict get $best_core fast]))}]
    if {$off < $reg_best - 1e-4} {
      set reg_best $off
      set reg_change [lindex $candidate 0]
    }
  }
  lappend best $reg_change
  set next [lmap config $original change $best {
    lassign $config driver count cells front
    lassign $change delta swap toggle
    list [expr {$swap ? [dict get $other $driver] : $driver}] $count [expr {$toggle ? 1 - $cells : $cells}] [expr {$front + $delta}]
  }]
  set changed [shift_set_configs [lrange $next 0 3] {}]
  set changed [shift_set_configs [list [lindex $next 4]] $changed reg]
  set ::shift_swap_touches 1
  set trimmed [shift_measure trim_after $changed]
  shift_report "after the trim" $trimmed
  lassign [shift_trim_figures $means] spread_before port_before
  lassign [shift_trim_figures $trimmed] spread_after port_after
  utl::info FLW 920 [format "Shift trim: changes {front stages, driver, delay cell} %s (register port last), modelled spread %.3f ns and register port within %.3f ns; spread %.3f -> %.3f ns, register port off by %.3f -> %.3f ns; %.1f min." \
    $best $best_cost $reg_best $spread_before $spread_after $port_before $port_after [expr {([clock seconds] - $start) / 60.0}]]
  return $changed
}
