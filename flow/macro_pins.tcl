# SRAM pin buffers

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

# Return the SRAM pins among macro_pin_violations
proc macro_pins_near_limit {slew_margin load_margin} {
  set block [ord::get_db_block]
  return [dict filter [macro_pin_violations $slew_margin $load_margin] script {name kind} {
    expr {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]
      && [set inst [$block findInst $inst_name]] ne "NULL" && [[$inst getMaster] isBlock]}
  }]
}

# By default buffer the pins within 20% of their slew limit or 25% of their load limit, because pins
# that the estimate puts just inside come out over once routed. The load margin is wider because
# run r21 routed one DOUT pin to 74.8 fF against 64 fF, outside the 10% that its estimate put it in.
# The slew margin was 10% until run r29 routed the A_MEN pins of u_pin_pair0's SRAMs, one
# sg13g2_nor2b_1 driving both, to 0.6096 ns against 0.5952 ns.
proc macro_pin_buffers {{slew_margin 0.2} {load_margin 0.25}} {
  set block [ord::get_db_block]
  set count 0
  set serial 0
  dict for {name kind} [macro_pins_near_limit $slew_margin $load_margin] {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [$inst getLocation] x y
    }
    set dbu [$block getDbUnitsPerMicron]
    # Place the buffer just below the pin, on the macro's bottom edge. Legalization moves it to the
    # nearest free site.
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 4.0}]]
    set pin [get_pins $name]
    incr count
    # Name it past the buffers of earlier rounds
    incr serial
    while {[$block findInst macro_pin_buffer_$serial] ne "NULL" || [$block findNet macro_pin_net_$serial] ne "NULL"} {
      incr serial
    }
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
        -buffer_name macro_pin_buffer_$serial -net_name macro_pin_net_$serial
    } else {
      set master [expr {[$net getSigType] eq "CLOCK" || [string match *CLK $pin_name] ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pin -location $location \
        -buffer_name macro_pin_buffer_$serial -net_name macro_pin_net_$serial
    }
    utl::info FLW 963 "Buffered $kind at macro pin $name (net [$net getName])."
  }
  return $count
}
