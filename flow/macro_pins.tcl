# SRAM pin buffers
#
# On the routed layout repair_design leaves the SRAMs' pins over their limits (run r17eco: 23 input
# pins over 0.595 ns of slew, most on enables shared by the two macros of a pair, and 30 DOUT pins
# over their 64 fF), and the pins that the ECO's estimate puts just inside came out over once
# routed (run r18eco3). Give each pin within 10% of its slew limit, or within 25% of its load limit,
# a buffer of its own beside it. An input pin gets a buffer that drives it alone, and a DOUT pin a
# buffer that drives its whole net. The buffers are placed
# just below the pin (the pins are on the macros' bottom edges), and the ECO's legalization moves
# them to the nearest free site. The load margin is wider because run r21 left one DOUT pin
# (u_egress.u_payload_ram0 B_DOUT[14], driving a port register 290 um away) at 74.8 fF at slow
# against 64 fF once routed, outside the 10% that its estimate put it in. Sourced by eco.tcl.

# Return the SRAM pins within a margin of their slew or load limit as {name kind}, from the timer's
# report of the worst corner
proc macro_pin_violations {slew_margin load_margin} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 -no_line_splits
  }
  set kind ""
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[string match "max slew*" $line]} {
      set kind slew
    } elseif {[string match "max capacitance*" $line]} {
      set kind load
    }
    if {$kind ne "" && [regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\((MET|VIOLATED)\)} $line -> pin limit value]
        && $value > $limit * (1.0 - ($kind eq "slew" ? $slew_margin : $load_margin))} {
      dict set found $pin $kind
    }
  }
  return $found
}

proc macro_pin_buffers {} {
  set block [ord::get_db_block]
  set count 0
  dict for {name kind} [macro_pin_violations 0.1 0.25] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [$inst getLocation] x y
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 4.0}]]
    set pin [get_pins $name]
    incr count
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
        -buffer_name macro_pin_buffer_$count -net_name macro_pin_net_$count
    } else {
      set master [expr {[$net getSigType] eq "CLOCK" || [string match *CLK $pin_name] ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pin -location $location \
        -buffer_name macro_pin_buffer_$count -net_name macro_pin_net_$count
    }
    utl::info FLW 963 "Buffered $kind at macro pin $name (net [$net getName])."
  }
  return $count
}
