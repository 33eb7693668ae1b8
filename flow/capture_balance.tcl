# Capture clock balance

source [file join [file dirname [info script]] clock_arrival.tcl]

proc capture_inputs {mux clock} {
  return [list [clock_arrival $mux/A0 $clock] [clock_arrival $mux/A1 $clock]]
}

# Return the delay buffers that drive a pin alone, nearest first
proc capture_delay_chain {pin_name} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name mterm
  set net [[[$block findInst $inst_name] findITerm $mterm] getNet]
  set chain {}
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Bring the test-mode input (A1) of each group clock mux within 60 ps of its functional input (A0)
# at slow. The tree builder balances only A0, which left the registers about 0.8 ns late against the
# macros in capture mode.
set capture_muxes {}
for {set group 0} {$group < 4} {incr group} {
  lappend capture_muxes [list "u_scan_clock.gen_group\\\[$group\\\]" core_clk]
}
lappend capture_muxes [list u_scan_clock.u_reg reg_clk]

foreach entry $capture_muxes {
  lassign $entry prefix clock
  set mux ${prefix}.u_select.u_cell
  set gate ${prefix}.u_core_gate.u_cell
  if {$prefix eq "u_scan_clock.u_reg"} {
    set mux u_scan_clock.u_reg_select.u_cell
    set gate u_scan_clock.u_reg_gate.u_cell
  }
  lassign [capture_inputs $mux $clock] a0 a1
  if {$a0 eq "" || $a1 eq ""} {
    utl::error FLW 950 "No $clock arrival at the inputs of $mux."
  }
  set before [expr {$a1 - $a0}]

  # Shorten the path through the clock gate
  set chain [capture_delay_chain $gate/CLK]
  set removed 0
  foreach name $chain {
    if {$a1 - $a0 <= 0.06 || [[ord::get_db_block] findInst $name] eq "NULL"} break
    remove_buffers $name
    estimate_parasitics -placement
    incr removed
    lassign [capture_inputs $mux $clock] a0 a1
  }

  # Delay the functional input
  set added 0
  set block [ord::get_db_block]
  set mux_inst [$block findInst $mux]
  while {$a1 - $a0 > 0.06 && $added < 16} {
    set input [$mux_inst findITerm A0]
    set net [$input getNet]
    set stage 0
    while {[$block findInst "capture_delay_$stage"] ne "NULL"} {
      incr stage
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "capture_delay_$stage"]
    $buffer setLocation {*}[$mux_inst getLocation]
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $net
    set driven [odb::dbNet_create $block "capture_delay_net_$stage"]
    $driven setSigType CLOCK
    [$buffer findITerm X] connect $driven
    $input connect $driven
    estimate_parasitics -placement
    incr added
    lassign [capture_inputs $mux $clock] a0 a1
  }
  utl::info FLW 951 [format "%s: A1 %.3f ns behind A0 at slow, now %.3f ns after %d gate delay buffers removed and %d A0 buffers added." \
    $mux $before [expr {$a1 - $a0}] $removed $added]
}
