# Shift mode endpoints: SRAM output registers moved beside their pins, and delay on scan hold misses
#
# Sign-off times the shift mode with constraints/shift.sdc, which the flow's repairs never load. Its
# macro crossings bound the paths from the SRAMs' outputs (core_clk, stopped while shifting) to the
# shifting flops at 7.0 ns without clock latency, and its shift clocks reach the register port and
# the four groups through branches that no functional repair sees. A process a corner
# (flow/shift_endpoints.tcl) lists the endpoints near a miss, and this session mends them.

# Endpoints within these margins are mended, in ns. The macro margin covers the ECO's estimate of the
# moved nets; the hold margin the estimate of the clock branches' new nets.
set ::shift_macro_margin 0.25
set ::shift_hold_margin 0.06
# A moved register goes this far outside the SRAM's pin edge, past its 20 um halo, in um
set ::dout_offset 22.0
# Its clock pin joins the net of its clock branch with the nearest load within this reach, in um
set ::dout_clock_reach 250.0
# Delay cells and their least delay at slow and fast in ns, on a light load (Liberty tables at 0.0186
# ns input slew)
set ::hold_cells {sg13g2_dlygate4sd1_1 0.25 0.11 sg13g2_dlygate4sd2_1 0.33 0.16 sg13g2_dlygate4sd3_1 0.62 0.29}
# Registers moved by this step, which the legalization must leave free
if {![info exists ::eco_moved]} {
  set ::eco_moved [dict create]
}

# The endpoints below the margins, as a dict: hold holds pin -> {corner slack ...}, macro pin -> slack
# (the worst corner's)
proc shift_endpoints {tag touched} {
  set outputs [shift_children $tag $touched shift_endpoints.tcl \
    "SHIFT_HOLD_MARGIN=$::shift_hold_margin SHIFT_MACRO_MARGIN=$::shift_macro_margin"]
  set found [dict create hold [dict create] macro [dict create]]
  foreach corner {slow fast} {
    set log $::env(RESULTS_DIR)/5_eco_shift_${tag}_$corner.log
    set text [dict get $outputs $corner]
    if {![regexp -line "^SHIFT_DONE $corner$" $text]} {
      utl::error FLW 940 "The $corner shift endpoint report did not end, see $log."
    }
    foreach {line kind pin slack} [regexp -all -inline -line "^SHIFT_(HOLD|MACRO) $corner (\\S+) (\\S+)$" $text] {
      if {$kind eq "HOLD"} {
        dict set found hold $pin $corner $slack
      } elseif {![dict exists $found macro $pin] || $slack < [dict get $found macro $pin]} {
        dict set found macro $pin $slack
      }
    }
    utl::info FLW 941 [format "Shift endpoints at %s: %d hold endpoints below %.3f ns, %d SRAM output paths below %.3f ns." \
      $corner [regexp -all -line "^SHIFT_HOLD $corner " $text] $::shift_hold_margin \
      [regexp -all -line "^SHIFT_MACRO $corner " $text] $::shift_macro_margin]
  }
  return $found
}

# The pins that a net's driver drives, antenna diodes left out
proc dout_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Move each register at an SRAM output path below the margin beside its SRAM pin, as the
# architecture places them: the path's buffers go, the register's tie cell goes with it, and its clock
# pin joins the nearest net of its clock branch. Return the names of the nets that changed.
proc dout_moves {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set clock_nets ""
  set added [dict create]
  dict for {name slack} $pins {
    set pin [get_pins $name]
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set d [$flop findITerm [get_property $pin lib_pin_name]]
    if {[[$d getMTerm] getName] ne "D"} {
      utl::warn FLW 942 [format "Shift mode SRAM path to %s (%.3f ns) ends on no register D pin; not moved." $name $slack]
      continue
    }
    # Walk back through buffers that drive only this path to the SRAM's output pin
    set net [$d getNet]
    set buffers {}
    set source ""
    for {set depth 0} {$depth < 50} {incr depth} {
      set driver [port_skew_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        set source $driver
        break
      }
      # A delay cell of an earlier hold repair goes too, and a later repair adds one back where the
      # functional hold needs it. In run r40 an sg13g2_dlygate4sd3_1 of the clock tree stage's repair
      # (0.73 ns at slow) held u_hd_pair3.b_dout_q[0][0] back, whose functional hold had 1.58 ns to
      # spare at fast once routed, and its shift mode path missed by 0.232 ns.
      set kind [[$inst getMaster] getName]
      if {!([string match sg13g2_buf_* $kind] || [string match sg13g2_dlygate* $kind]) || [llength [dout_loads $net]] != 1} break
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$source eq ""} {
      utl::warn FLW 943 [format "The shift mode path to %s (%.3f ns) does not reach an SRAM through buffers and delay cells alone; not moved." \
        $name $slack]
      continue
    }
    set macro [$source getInst]
    set clock_time [clock_arrival [$flop getName]/CLK core_clk]
    foreach buffer $buffers {
      set net [eco_remove_buffer $buffer]
    }
    lappend changed [$net getName]

    # Beside the pin, outside the halo of the SRAM's pin edge; legalization finds the site
    lassign [$source getAvgXY] ok px py
    set box [$macro getBBox]
    set offset [expr {round($::dout_offset * $dbu)}]
    set y [expr {abs($py - [$box yMin]) < abs($py - [$box yMax]) ? [$box yMin] - $offset : [$box yMax] + $offset}]
    lassign [$flop getLocation] old_x old_y
    $flop setLocation $px $y
    $flop setPlacementStatus PLACED
    dict set ::eco_moved [$flop getName] 1
    foreach iterm [$flop getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      lappend changed [$pin_net getName]
      # A tie cell of this register alone moves with it
      set driver [port_skew_driver $pin_net]
      if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
          && [llength [dout_loads $pin_net]] == 1} {
        [$driver getInst] setLocation $px $y
        [$driver getInst] setPlacementStatus PLACED
        dict set ::eco_moved [[$driver getInst] getName] 1
      }
    }

    # The clock pin joins the net of its branch with the nearest load, counting 100 um of distance as
    # 0.1 ns of arrival against the register's old arrival
    set clk [$flop findITerm CLK]
    set branch [port_skew_branch [$clk getNet]]
    if {$clock_nets eq ""} {
      set clock_nets [port_skew_nets core_clk]
    }
    set best ""
    set best_cost 1e9
    foreach entry $clock_nets {
      lassign $entry candidate candidate_branch count loads
      incr count [expr {[dict exists $added [$candidate getName]] ? [dict get $added [$candidate getName]] : 0}]
      if {$candidate_branch ne $branch || $count >= $::port_skew_fanout} continue
      lassign [port_skew_nearest $loads $px $y core_clk] time distance slew
      if {$time eq "" || $distance > $::dout_clock_reach || $slew > $::port_skew_slew} continue
      set cost [expr {$distance / 1000.0 + abs($time - $clock_time)}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    set old [$clk getNet]
    if {$best ne "" && $best ne $old} {
      $clk disconnect
      $clk connect $best
      dict incr added [$best getName]
      lappend changed [$old getName] [$best getName]
    } elseif {$best eq ""} {
      utl::warn FLW 944 "No clock net of [$flop getName]'s branch within $::dout_clock_reach um of its new place; its clock net stays [$old getName]."
    }
    utl::info FLW 945 [format "Moved %s (shift mode SRAM path %.3f ns, %d buffers removed) from %.1f %.1f to beside %s/%s at %.1f %.1f um; clock net %s." \
      [$flop getName] $slack [llength $buffers] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
      [$macro getName] [[$source getMTerm] getName] [expr {$px / double($dbu)}] [expr {$y / double($dbu)}] [[$clk getNet] getName]]
  }
  return [lmap name [lsort -unique $changed] {
    if {[$block findNet $name] eq "NULL"} continue
    set name
  }]
}

# Put delay cells ahead of each scan input (SCD) whose shift mode hold is below the margin, enough
# for the worse corner's shortfall. The D pin of a synchronizer's first stage takes them too: it is
# an asynchronous crossing in the functional modes, and in shift mode the register port's two
# synchronizers met hold by 0.009 and 0.015 ns at fast in run r36. Other endpoints are reported.
# Return the names of the nets that changed.
proc shift_hold_delays {endpoints} {
  set block [ord::get_db_block]
  set changed {}
  set count 0
  dict for {name slacks} $endpoints {
    set pin [get_pins $name]
    set lib_pin [expr {[llength $pin] == 1 ? [get_property $pin lib_pin_name] : ""}]
    if {$lib_pin eq "D" && ![string match *.meta* [get_property [get_cells -of_objects $pin] full_name]]} {
      set lib_pin ""
    }
    if {$lib_pin ni {SCD D}} {
      utl::warn FLW 946 "Shift mode hold at $name ([join $slacks { }] ns) is below $::shift_hold_margin ns and is not a scan input or a synchronizer's input; not mended."
      continue
    }
    # The cell, or a chain of the longest, whose least delay covers the shortfall at both corners
    set master ""
    set stages 1
    foreach {cell slow fast} $::hold_cells {
      set enough 1
      dict for {corner slack} $slacks {
        if {[set $corner] < $::shift_hold_margin - $slack} {
          set enough 0
        }
      }
      if {$enough} {
        set master $cell
        break
      }
    }
    if {$master eq ""} {
      lassign [lrange $::hold_cells end-2 end] master slow fast
      dict for {corner slack} $slacks {
        set stages [expr {max($stages, int(ceil(($::shift_hold_margin - $slack) / [set $corner])))}]
      }
    }
    # The scan path's setup in the session's constraints (scan_en free) must keep the ECO's setup
    # margin after the delay. In run r30 the delay cells left 16 scan inputs, whose scan paths the
    # flow's constraints time at the 7.0 ns of core_clk, at down to -1.253 ns once routed
    # (u_pin_pair1.b_bm[40]), and the next round sized such cells down to sg13g2_buf_1.
    set setup [get_property $pin slack_max]
    if {$setup - $stages * $slow < $::env(ECO_SETUP_MARGIN)} {
      utl::warn FLW 929 [format "Shift mode hold at %s (%s ns) left: its setup slack of %.3f ns cannot take %d %s." \
        $name [join $slacks { }] $setup $stages $master]
      continue
    }
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$flop findITerm $lib_pin]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [$iterm getNet]
      # Name it past the delay cells of earlier rounds
      incr count
      while {[$block findInst shift_hold_delay_$count] ne "NULL"} {
        incr count
      }
      lappend changed [$net getName] [eco_buffer_loads $master $net [list $iterm] {*}[$flop getLocation] \
        shift_hold_delay_$count]
    }
    utl::info FLW 947 "Shift mode hold at $name ([join $slacks { }] ns): $stages $master ahead of it."
  }
  return [lsort -unique $changed]
}
