# Port register skew
source [file join [file dirname [info script]] clock_arrival.tcl]

# Move a register more than 0.3 ns from its clock's mean onto a net of the same clock branch within
# 300 um that brings it at least 0.15 ns nearer. Sign-off holds port registers within 0.5 ns, and
# the clock net split leaves a few behind a split buffer at the end of a long wire.
set ::port_skew_limit 0.30
set ::port_skew_gain 0.15
set ::port_skew_reach 300.0
# A register more than 0.45 ns from the mean, near sign-off's 0.5 ns, that finds no such net gets
# an sg13g2_buf_8 of its own beside it, fed from a net driven by an sg13g2_buf_16 up to 700 um
# away, counted 0.15 ns later than that net. Run r21 left u_bf_array.lane_group[1].hd_q[3] 0.585
# ns late. Every register of its clock gate's tree sits three or four levels below the gate, the
# nets within 300 um were as late or had soft edges, and the gate's second level lies 591 um away.
# Hung on that net directly (run r22eco3), the register met port skew but its clock pin's slew was
# 164 ps at typical against 150 ps.
set ::port_skew_far_reach 700.0
set ::port_skew_far_limit 0.45
set ::port_skew_far_delay 0.15
set ::port_skew_far_count 0
set ::port_skew_fanout 8
# Slew at slow at the candidate's nearest load, well inside sign-off's 150 ps at typical
set ::port_skew_slew 0.12
# Names of the nets that lost or gained a register
set ::port_skew_changed {}

# Return the cell, port or pin above a clock net through buffers only
proc port_skew_branch {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return a net's driving pin
proc port_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the registers on paths from the input ports and to the output ports, scan ports included
# (a chain's last flop drives its scan_out), the clock, test mode, scan enable and reset ports left
# out
proc port_skew_registers {} {
  set skip {core_clk reg_clk scan_clk scan_en test_mode core_rst_n reg_rst_n}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $skip $name] < 0} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    lappend outputs $port
  }
  set names [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ni {D SCD}} continue
    dict set names [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    dict set names [sta::sta_to_db_inst $cell] 1
  }
  return [dict keys $names]
}

proc port_skew_mean {registers clock} {
  set sum 0.0
  set count 0
  foreach inst $registers {
    set time [clock_arrival [$inst getName]/CLK $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Return the clock nets of a clock, each with its branch, its load count and its loads' pins and
# places: every net driven by a buffer that the clock reaches, macro clock nets left out
proc port_skew_nets {clock} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    set loads {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set macro 1
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [$inst getLocation] x y
      }
      lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    if {$driver eq "" || $macro || ![llength $loads]} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_arrival [lindex $loads 0 0] $clock] eq ""} continue
    lappend nets [list $net [port_skew_branch $net] [llength $loads] $loads]
  }
  return $nets
}

# Return the clock's arrival at the load of a net nearest to a place, and the distance in um
proc port_skew_nearest {loads x y clock} {
  set best ""
  set best_distance 1e12
  foreach load $loads {
    lassign $load pin load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [clock_arrival $best $clock] [expr {$best_distance / double($dbu)}] \
    [get_property [get_pins $best] slew_max]]
}

# Macro outlines in database units
proc port_skew_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether a horizontal or vertical segment runs through a box's inside
proc port_skew_through {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  if {$y0 == $y1} {
    return [expr {$y0 > $by0 && $y0 < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1}]
  }
  return [expr {$x0 > $bx0 && $x0 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1}]
}

# Whether both L-shaped paths between two points run through a macro, so that a wire between them
# goes round it. Metal1 to Metal4 are blocked over the SRAM macros, and Metal5 runs east to west
# there between the memory grid's straps, so a wire from north to south goes round a macro column.
proc port_skew_blocked {ax ay bx by boxes} {
  set blocked 0
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner cx cy
    foreach box $boxes {
      if {[port_skew_through $ax $ay $cx $cy $box] || [port_skew_through $cx $cy $bx $by $box]} {
        incr blocked
        break
      }
    }
  }
  return [expr {$blocked == 2}]
}

# A place for a register out of the macro column that lies between it and its clock's source at
# (gx, gy): at its own height, just outside the column's placement blockage on the side that makes
# the shorter wire, with both L-shaped paths to the source clear, or nothing if the column is not in
# the way or no such place is free. In run r41 u_bf_array.lane_group[1].hd_q[9] sat below two SRAM
# macros from its data gate, whose wire went round the column (1,008 um routed for 421 um apart) and
# brought it 0.715 ns after the core_clk mean at sign-off, with a slew of 184 ps at typical.
proc port_skew_clear_place {inst gx gy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [port_skew_macro_boxes]
  lassign [$inst getLocation] x y
  if {![port_skew_blocked $gx $gy $x $y $boxes]} {
    return ""
  }
  # The column: the macros whose horizontal extent holds the register
  set cx0 ""
  set cx1 ""
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1} {
      set cx0 [expr {$cx0 eq "" ? $bx0 : min($cx0, $bx0)}]
      set cx1 [expr {$cx1 eq "" ? $bx1 : max($cx1, $bx1)}]
    }
  }
  if {$cx0 eq ""} {
    return ""
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set core [$block getCoreArea]
  set gap [expr {round(2.0 * $dbu)}]
  set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set best ""
  set best_cost ""
  foreach edge [list $cx0 $cx1] side {-1 1} {
    # Step past the placement blockage round the column
    set nx [expr {$side < 0 ? $edge - $width - $gap : $edge + $gap}]
    for {set step 0} {$step < 20} {incr step} {
      set inside 0
      foreach box $blockages {
        lassign $box bx0 by0 bx1 by1
        if {$nx < $bx1 && $nx + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
          set nx [expr {$side < 0 ? $bx0 - $width - $gap : $bx1 + $gap}]
          set inside 1
        }
      }
      if {!$inside} break
    }
    if {$inside || $nx < [$core xMin] || $nx + $width > [$core xMax]} continue
    if {[port_skew_blocked $gx $gy $nx $y $boxes]} continue
    set cost [expr {abs($gx - $nx) + abs($gy - $y) + abs($x - $nx)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $nx $y]
      set best_cost $cost
    }
  }
  return $best
}

# Take out a port register buffer that drives no load but antenna diodes, with its net and diodes
proc port_skew_drop_unloaded {net} {
  if {![string match port_skew_net_* [$net getName]]} return
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend diodes $inst
    } else {
      return
    }
  }
  if {$driver eq "" || ![string match port_skew_buffer_* [$driver getName]]} return
  set input [[$driver findITerm A] getNet]
  utl::info FLW 1013 "Port register buffer [$driver getName] drives no register any more and is taken out."
  if {$input ne "NULL"} {
    lappend ::port_skew_changed [$input getName]
  }
  set ::port_skew_changed [lsearch -all -inline -not -exact $::port_skew_changed [$net getName]]
  if {[info exists ::eco_touched]} {
    set ::eco_touched [lsearch -all -inline -not -exact $::eco_touched [$net getName]]
  }
  foreach inst [concat [list $driver] $diodes] {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc port_skew_repair {} {
  set registers [port_skew_registers]
  set moved 0
  foreach clock {core_clk reg_clk} {
    set mine {}
    foreach inst $registers {
      if {[clock_arrival [$inst getName]/CLK $clock] ne ""} {
        lappend mine $inst
      }
    }
    set mean [port_skew_mean $mine $clock]
    if {$mean eq ""} continue
    set nets ""
    foreach inst $mine {
      set iterm [$inst findITerm CLK]
      set time [clock_arrival [$inst getName]/CLK $clock]
      if {abs($time - $mean) <= $::port_skew_limit} continue
      if {$nets eq ""} {
        set nets [port_skew_nets $clock]
      }
      set branch [port_skew_branch [$iterm getNet]]
      lassign [$inst getLocation] x y
      set best ""
      foreach {reach strong} [list $::port_skew_reach 0 $::port_skew_far_reach 1] {
        set best_cost 1e9
        foreach entry $nets {
          lassign $entry net net_branch count loads
          if {$net_branch ne $branch || $net eq [$iterm getNet] || $count >= $::port_skew_fanout} continue
          if {$strong && (abs($time - $mean) <= $::port_skew_far_limit
                || [[[port_skew_driver $net] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_buf_16])} continue
          lassign [port_skew_nearest $loads $x $y $clock] net_time distance slew
          if {$net_time eq "" || $distance > $reach || $slew > $::port_skew_slew} continue
          if {$strong} {
            set net_time [expr {$net_time + $::port_skew_far_delay}]
          }
          if {abs($net_time - $mean) > abs($time - $mean) - $::port_skew_gain} continue
          # Count 100 um of new wire as 0.1 ns
          set cost [expr {$distance / 1000.0 + abs($net_time - $mean)}]
          if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
          }
        }
        if {$best ne ""} break
      }
      set far [expr {$best ne "" && $strong}]
      # A register still late past the far limit takes the net of its branch's gate or root through
      # an sg13g2_buf_16 beside that gate, which drives the wire. In run r41
      # u_bf_array.lane_group[1].hd_q[9] came 0.772 ns after the core_clk mean at sign-off, two
      # buffer levels and a 480 um wire below its data gate's output (3.073 ns at slow), and every
      # net of its branch within 700 um was as late or full. With the buffer beside the register
      # instead, the gate's sg13g2_slgcp_1 drove the wire and the register came 1.644 ns late once
      # routed.
      set at_root 0
      if {$best eq "" && $time - $mean > $::port_skew_far_limit} {
        set root [$iterm getNet]
        for {set depth 0} {$depth < 50} {incr depth} {
          set driver [port_skew_driver $root]
          if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
          set root [[[$driver getInst] findITerm A] getNet]
        }
        if {$root ne [$iterm getNet] && [llength [$root getITerms]] - 1 < $::port_skew_fanout} {
          set best $root
          set far 1
          set at_root 1
        }
      }
      # At the root, a register whose wire from there goes round a macro column moves out of the
      # column first. A register that hangs on a buffer at its root already, with no such move,
      # gains nothing from another buffer there, which would only load the gate further: in run r41
      # each later round added one, and the three sg13g2_buf_16 inputs on the gate's sg13g2_slgcp_1
      # took its output slew to 0.51 ns.
      set place ""
      if {$at_root} {
        set gate [port_skew_driver $best]
        if {$gate ne ""} {
          lassign [[$gate getInst] getLocation] gx gy
          set place [port_skew_clear_place $inst $gx $gy]
        }
        set current [port_skew_driver [$iterm getNet]]
        if {$place eq "" && $current ne "" && [string match port_skew_buffer_* [[$current getInst] getName]]} {
          utl::warn FLW 1014 [format "Port register %s arrives %.3f ns from the %s mean on a buffer at its branch's root already, and no move out of a macro column is to be made." \
            [$inst getName] [expr {$time - $mean}] $clock]
          continue
        }
      }
      if {$best eq ""} {
        utl::warn FLW 962 [format "Port register %s arrives %.3f ns from the %s mean, and no clock net of its branch within %.0f um can take it." \
          [$inst getName] [expr {$time - $mean}] $clock $::port_skew_far_reach]
        continue
      }
      set old [$iterm getNet]
      $iterm disconnect
      lappend ::port_skew_changed [$old getName] [$best getName]
      port_skew_drop_unloaded $old
      if {$place ne ""} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        utl::info FLW 1012 [format "Port register %s moves from %.1f %.1f um to %.1f %.1f um, out of the macro column between it and its branch's root." \
          [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
          [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        if {![info exists ::eco_moved]} {
          set ::eco_moved [dict create]
        }
        dict set ::eco_moved [$inst getName] 1
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
            lappend ::port_skew_changed [[$other getNet] getName]
          }
        }
      }
      if {$far} {
        set block [ord::get_db_block]
        incr ::port_skew_far_count
        while {[$block findInst port_skew_buffer_$::port_skew_far_count] ne "NULL"
               || [$block findNet port_skew_net_$::port_skew_far_count] ne "NULL"} {
          incr ::port_skew_far_count
        }
        set master [expr {[port_skew_driver $best] ne "" && [string match sg13g2_buf_* [[[[port_skew_driver $best] getInst] getMaster] getName]]
          ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
          "port_skew_buffer_$::port_skew_far_count"]
        if {$at_root && [port_skew_driver $best] ne ""} {
          $buffer setLocation {*}[[[port_skew_driver $best] getInst] getLocation]
        } else {
          $buffer setLocation $x $y
        }
        $buffer setPlacementStatus PLACED
        # A new buffer may take the name of one taken out in this round, so it is named as moved,
        # which the legalization leaves free to move
        if {![info exists ::eco_moved]} {
          set ::eco_moved [dict create]
        }
        dict set ::eco_moved [$buffer getName] 1
        [$buffer findITerm A] connect $best
        set driven [odb::dbNet_create $block "port_skew_net_$::port_skew_far_count"]
        $driven setSigType CLOCK
        [$buffer findITerm X] connect $driven
        $iterm connect $driven
        lappend ::port_skew_changed [$driven getName]
      } else {
        $iterm connect $best
      }
      set after [clock_arrival [$inst getName]/CLK $clock]
      utl::info FLW 961 [format "Port register %s moved from %s to %s: %.3f -> %.3f ns from the %s mean." \
        [$inst getName] [$old getName] [$best getName] [expr {$time - $mean}] [expr {$after - $mean}] $clock]
      # Count the new load, so that no net takes more than the fanout limit
      set index 0
      foreach entry $nets {
        if {[lindex $entry 0] eq $best} {
          lset nets $index 2 [expr {[lindex $entry 2] + 1}]
        }
        incr index
      }
      incr moved
    }
    utl::info FLW 960 [format "Port registers of %s: %d, mean %.3f ns at slow, spread now %.3f to %.3f ns from the mean." \
      $clock [llength $mine] [port_skew_mean $mine $clock] \
      [expr {[tcl::mathfunc::min {*}[lmap inst $mine {clock_arrival [$inst getName]/CLK $clock}]] - $mean}] \
      [expr {[tcl::mathfunc::max {*}[lmap inst $mine {clock_arrival [$inst getName]/CLK $clock}]] - $mean}]]
  }
  return $moved
}
