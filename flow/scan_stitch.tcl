# Scan chains

source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Return the position of a point along a Hilbert curve over a grid of 1024 x 1024 tiles
proc hilbert_index {x y} {
  set index 0
  for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    set index [expr {$index + $size * $size * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

# Return the net beyond a port buffer, or the net itself
proc inner_net {net direction} {
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells $iterm
  }
  if {[llength $cells] != 1} {
    return $net
  }
  set iterm [lindex $cells 0]
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return $net
  }
  set pin [expr {$direction eq "in" ? "X" : "A"}]
  return [[$inst findITerm $pin] getNet]
}

# Return the net on an output pin, made if the pin is open
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return true if a flop's reset pin is driven by logic and not tied off
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Move the reset flop nearest the end of a chain to its end, so that scan_out is known after reset
proc end_on_reset_flop {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {[has_reset $inst]} {
      return [concat [lreplace $flops $index $index] [list $inst]]
    }
  }
  utl::error FLW 948 "A scan chain has no flop with a reset."
}

# Find the enable net past its port buffer
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 943 "No scan_en port."
}
set enable_net [inner_net [$enable_port getNet] in]

# Order each group's flops along the curve and cut the order into four chains of equal length, so
# that a chain covers one compact part of its group's area. Group 3 keeps its reg_clk flops together
# where the first of them falls in the order, so that a chain enters and leaves the reg_clk branch of
# shift_clk3 once each, between two flops and away from the ports. The flow's functional hold repair
# does not look at those two steps.
set width [expr {double([$die xMax] - [$die xMin])}]
set height [expr {double([$die yMax] - [$die yMin])}]
set chains {}
set spare_counts {}
dict for {group flops} [scan_flops_by_group $block] {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {int(1023 * (([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $width)}]
    set y [expr {int(1023 * (([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $height)}]
    set branch [scan_root_of_net [[$inst findITerm CLK] getNet]]
    lappend keyed [list $branch [hilbert_index $x $y] [$inst getName] $inst]
  }
  set ordered {}
  set reg_flops {}
  set reg_position -1
  set spares {}
  foreach entry [lsort -integer -index 1 [lsort -index 2 $keyed]] {
    if {[string match spare_* [lindex $entry 2]]} {
      lappend spares $entry
    } elseif {[lindex $entry 0] eq "reg"} {
      if {$reg_position < 0} {
        set reg_position [llength $ordered]
      }
      lappend reg_flops [lindex $entry 3]
    } else {
      lappend ordered [lindex $entry 3]
    }
  }
  if {[llength $reg_flops]} {
    set reg_position [expr {min(max($reg_position, 1), [llength $ordered] - 1)}]
    set ordered [linsert $ordered $reg_position {*}$reg_flops]
  }
  set keys [dict create]
  foreach entry $keyed {
    dict set keys [lindex $entry 3] [lindex $entry 1]
  }

  # Spare flops go to the four chains in equal numbers, each at its place along the curve
  if {[llength $spares] % 4} {
    utl::error FLW 1008 "Scan group $group has [llength $spares] spare flops, not a multiple of 4."
  }
  set spares_per_chain [expr {[llength $spares] / 4}]
  set count [llength $ordered]
  set start 0
  for {set part 0} {$part < 4} {incr part} {
    set length [expr {$count / 4 + ($part < $count % 4)}]
    set chain_flops [lrange $ordered $start [expr {$start + $length - 1}]]
    foreach entry [lrange $spares [expr {$part * $spares_per_chain}] [expr {($part + 1) * $spares_per_chain - 1}]] {
      set position [llength $chain_flops]
      for {set index 0} {$index < [llength $chain_flops]} {incr index} {
        if {[dict get $keys [lindex $chain_flops $index]] > [lindex $entry 1]} {
          set position $index
          break
        }
      }
      set chain_flops [linsert $chain_flops $position [lindex $entry 3]]
    }
    lappend chains $group [end_on_reset_flop $chain_flops]
    lappend spare_counts $spares_per_chain
    incr start $length
  }
}
if {[llength [lsort -unique $spare_counts]] > 1} {
  utl::error FLW 1009 "Scan chains hold different numbers of spare flops: $spare_counts."
}

# Stitch every chain from its scan_in port to its scan_out port
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# Generated by flow/scan_stitch.tcl: chain, group, length, then the flops from scan_in to scan_out"
set chain 0
set lengths {}
foreach {group flops} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 944 "No scan_in or scan_out port for chain $chain."
  }
  set previous [inner_net [$in_port getNet] in]

  # Buffer the port when no port buffer stands between it and the chain
  if {$previous eq [$in_port getNet]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
    set pin_box [$in_port getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm X] connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [scan_output_net $inst Q]
  }

  # Free the port from its tie cell and drive it from the last flop through a buffer
  set out_net [inner_net [$out_port getNet] out]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        utl::error FLW 945 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
      }
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  set last [lindex $flops end]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  # Record the chain
  set xs [lmap inst $flops {expr {[[$inst getBBox] xMin]}}]
  set ys [lmap inst $flops {expr {[[$inst getBBox] yMin]}}]
  puts $report [format "chain %2d group %d length %4d box %7.1f %7.1f %7.1f %7.1f first %s last %s" \
    $chain $group [llength $flops] \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}] \
    [[lindex $flops 0] getName] [$last getName]]
  puts $order "chain $chain group $group length [llength $flops]"
  foreach inst $flops {
    puts $order [$inst getName]
  }
  lappend lengths [llength $flops]
  incr chain
}
close $order

# Report the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report "chains $chain, lengths $shortest to $longest"
close $report
utl::info FLW 946 "Stitched $chain scan chains of $shortest to $longest flip-flops, [lindex $spare_counts 0] of them spare flops."
if {$longest - $shortest > 1} {
  utl::warn FLW 947 "Scan chains differ by [expr {$longest - $shortest}] flip-flops."
}
