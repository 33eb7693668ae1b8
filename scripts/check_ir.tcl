# Static IR drop check

set supply 1.2
set limit_pct 2.0
set current_pct 2.0
set scale 1.25
set nets {VDD VSS}
set scenarios {func shift}

proc stop {message} {
  puts "IR FAIL: $message"
  exit 1
}

# Check the inputs
if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  stop "CHECK_ODB is not set"
}
set odb_file $::env(CHECK_ODB)
set spef_file ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef_file $::env(CHECK_SPEF)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib]
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {[info exists ::env(CHECK_IR_TECH_LEF)] && $::env(CHECK_IR_TECH_LEF) ne ""} {
  set tech_lef $::env(CHECK_IR_TECH_LEF)
}
set inputs [concat $odb_file $libs constraints/func.sdc constraints/shift.sdc $platform_dir/setRC.tcl $tech_lef]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Read the kit's resistance of every routing layer (ohm a square) and cut layer (ohm a cut) from its
# technology LEF. The platform's setRC.tcl, which every flow stage sources, wrote values of its own
# into the database (cuts at a tenth of the kit's, Metal1 to Metal3 up to ten times), and the grid
# analysis takes its resistances from the database. Each layer ends at its END line, because the VIA
# definitions further down carry resistances of their own.
set kit_resistance {}
set layer ""
set channel [open $tech_lef r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> word]} {
    set type $word
    if {$type in {ROUTING CUT}} {
      dict set kit_resistance $layer ""
    }
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set kit_resistance $layer $ohms
  } elseif {$type eq "ROUTING" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set kit_resistance $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $channel
if {[dict size $kit_resistance] == 0} {
  stop "$tech_lef has no routing or cut layer"
}
dict for {name ohms} $kit_resistance {
  if {![string is double -strict $ohms] || $ohms <= 0} {
    stop "$tech_lef gives no resistance for layer $name"
  }
}

# Taps kept as sources on each rail. Fewer than five is only for showing that the check fails.
set taps 5
if {[info exists ::env(CHECK_IR_TAPS)] && $::env(CHECK_IR_TAPS) ne ""} {
  set taps $::env(CHECK_IR_TAPS)
  if {![string is integer -strict $taps] || $taps < 1 || $taps > 5} {
    stop "CHECK_IR_TAPS must be 1 to 5"
  }
}

set out_dir build/ir
if {[info exists ::env(CHECK_IR_DIR)] && $::env(CHECK_IR_DIR) ne ""} {
  set out_dir $::env(CHECK_IR_DIR)
}
file mkdir $out_dir

# Run every stage in a process of its own. The two modes' constraints cannot be unloaded from one
# timer, and the grid analysis adds the power it computes from any Liberty and activities it can see
# to the power set on each instance, so the analysis of each scenario reads the database alone.
if {![info exists ::env(CHECK_IR_STAGE)]} {
  set results {}
  set tap_currents {}
  set runs {{sources sources}}
  foreach scenario $scenarios {
    lappend runs [list $scenario power] [list $scenario grid]
  }
  foreach run $runs {
    lassign $run scenario stage
    set label [expr {$stage eq "sources" ? "sources stage" : "$stage stage of scenario $scenario"}]
    puts "Running the $label"
    set ::env(CHECK_IR_SCENARIO) $scenario
    set ::env(CHECK_IR_STAGE) $stage
    set command [list openroad -no_init -threads [ord::thread_count] -exit [info script]]
    set channel [open "|$command 2>@1" r]
    while {[gets $channel line] >= 0} {
      puts "  $line"
      if {[regexp {^RESULT (\S+) (.*)$} $line -> name figures]} {
        foreach {key value} $figures {
          dict set results $name $key $value
        }
      }
      if {[regexp {^TAP (\S+) (\S+) (.*): \d+ sources, (\S+) mA$} $line -> name net place current]} {
        dict set tap_currents [list $net $place] $name $current
      }
    }
    if {[catch {close $channel} message]} {
      stop "the $label did not complete: $message"
    }
    if {![dict exists $results $scenario $stage]} {
      stop "the $label gave no result"
    }
  }
  unset ::env(CHECK_IR_SCENARIO) ::env(CHECK_IR_STAGE)

  # Check that each analysis carried the power of its scenario
  foreach scenario $scenarios {
    set power_mw [dict get $results $scenario scaled_mw]
    set grid_mw [dict get $results $scenario grid_mw]
    if {abs($grid_mw - $power_mw) > 1e-4 * $power_mw} {
      stop "scenario $scenario set $grid_mw mW on the grid, not $power_mw mW"
    }
  }

  # Summarize both scenarios against the limit
  set limit_mv [expr {$supply * $limit_pct * 10.0}]
  set failed 0
  set summary {}
  puts ""
  puts [format "%-6s %10s %12s %10s %10s %10s %10s %8s %10s %8s" scenario "power mW" "x$scale mW" \
    "x$scale mA" "VDD mA" "VSS mA" "VDD mV" "VDD %" "VSS mV" "VSS %"]
  foreach scenario $scenarios {
    set figures [dict get $results $scenario]
    set row [format "%-6s %10.2f %12.2f %10.1f" $scenario [dict get $figures power_mw] \
      [dict get $figures scaled_mw] [expr {[dict get $figures scaled_mw] / $supply}]]
    foreach net $nets {
      append row [format " %10.1f" [dict get $figures ${net}_ma]]
    }
    foreach net $nets {
      set drop [dict get $figures $net]
      append row [format " %10.2f %8.2f" $drop [expr {$drop / ($supply * 10.0)}]]
      lappend summary [format "%s %s %.2f mV" $scenario $net $drop]
      if {$drop > $limit_mv} {
        set failed 1
      }
    }
    puts $row
  }

  # List each tap's current
  puts ""
  puts [format "%-4s %-48s %10s %10s" net tap "func mA" "shift mA"]
  foreach key [dict keys $tap_currents] {
    lassign $key net place
    set row [format "%-4s %-48s" $net $place]
    foreach scenario $scenarios {
      append row [format " %10.1f" [dict get $tap_currents $key $scenario]]
    }
    puts $row
  }

  set figures "[join $summary {, }] (limit [format %.1f $limit_mv] mV, $limit_pct% of $supply V)"
  if {$taps < 5} {
    append figures " with only $taps of 5 taps a rail as sources"
  }
  if {$failed} {
    puts "IR FAIL $figures"
    exit 1
  }
  puts "IR PASS $figures"
  exit 0
}

set stage $::env(CHECK_IR_STAGE)
set scenario $::env(CHECK_IR_SCENARIO)
if {!($stage eq "sources" || ($stage in {power grid} && $scenario in $scenarios))} {
  stop "unknown stage $stage of $scenario"
}
set sources_file $out_dir/sources.txt
set power_file $out_dir/${scenario}_power.txt

if {$stage eq "power"} {
  # Load the design with its timing libraries
  read_db $odb_file
  foreach lib $libs {
    read_liberty $lib
  }

  # Estimate the parasitics from the placement unless extracted ones are given. The platform's layer
  # values feed only this estimate for power.
  if {$spef_file ne ""} {
    read_spef $spef_file
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }

  # Read the mode's constraints as the flow does after the clock tree
  set ::clock_tree_built 1
  source constraints/$scenario.sdc

  # Activities are given as densities, in transitions per ns. With -activity the command divides by
  # the fastest clock of the mode whatever -clock says, which would count shift activity per core_clk
  # period.
  set registers [all_registers -edge_triggered -cells]
  proc register_outputs {registers patterns {excluded {}}} {
    set pins {}
    foreach register $registers {
      set name [get_full_name $register]
      set selected 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set selected 1
        }
      }
      foreach pattern $excluded {
        if {[string match $pattern $name]} {
          set selected 0
        }
      }
      if {$selected} {
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
          lappend pins $pin
        }
      }
    }
    return $pins
  }
  set macros [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
  if {[llength $macros] != 14} {
    stop "found [llength $macros] SRAM macros, expected 14"
  }
  proc macro_pins {macros names} {
    set pins {}
    foreach macro $macros {
      foreach name $names {
        lappend pins [get_pins [get_full_name $macro]/$name]
      }
    }
    return $pins
  }

  if {$scenario eq "func"} {
    set density [expr {1.0 / 7.0}]

    # Assume every lane flips in every cycle. Each flop of the array, the load syndrome unit, the
    # ingress, the bank pairs and the BCH syndrome unit changes state on every core_clk edge, and so
    # does each flop of both Chien units. The pattern and compare flops of memory BIST stay idle.
    set peak [register_outputs $registers \
      {u_bf_array.* u_load_syndrome.* u_ingress.* u_hd_pair*.* u_pin_pair*.* u_bch_syndrome.* u_bch_chien*.*} \
      {*u_mbist_pair*}]
    puts "Setting activity 1.0 a cycle on [llength $peak] register outputs"
    set_power_activity -pins $peak -density $density

    # Assume the previous codeword unloads meanwhile with random payload, half its bits changing a beat
    set unload [register_outputs $registers {u_egress.*} {*u_mbist_pair*}]
    puts "Setting activity 0.5 a cycle on [llength $unload] egress register outputs"
    set_power_activity -pins $unload -density [expr {0.5 * $density}]

    # Assume random data at every input port, half the bits changing a cycle
    set_power_activity -input -density [expr {0.5 * $density}]

    # Assume every macro reads on port A and writes on port B in every cycle, outside BIST
    set_power_activity -pins [macro_pins $macros {A_MEN A_REN B_MEN B_WEN}] -density 0.0 -duty 1.0
    set_power_activity -pins [macro_pins $macros {A_WEN B_REN A_BIST_EN B_BIST_EN}] -density 0.0 -duty 0.0
  } else {
    set density [expr {1.0 / 20.0}]

    # Stop core_clk, which the mode declares for the macros but the tester holds low while shifting.
    # The clock is deleted rather than held by case analysis, because the power engine crashes on a
    # constant clock source.
    delete_clock [get_clocks core_clk]

    # Assume every scan flop changes state on every 20 ns shift edge, with the data at scan_in
    # changing as often and every other input held
    set shifting [register_outputs $registers {*} {u_scan_clock.*}]
    puts "Setting activity 1.0 a shift cycle on [llength $shifting] register outputs"
    set_power_activity -pins $shifting -density $density
    set_power_activity -input -density 0.0
    set_power_activity -input_ports [get_ports {scan_in[*]}] -density $density

    # Assume the macros idle with their enables low
    set_power_activity -pins [macro_pins $macros {A_MEN B_MEN A_BIST_MEN B_BIST_MEN}] -density 0.0 -duty 0.0
  }

  # Report the power of the scenario
  report_power
  set scene [sta::cmd_scene]
  lassign [sta::design_power $scene] internal switching leakage total
  set power_mw [expr {$total * 1e3}]
  puts [format "Total power of %s: %.2f mW" $scenario $power_mw]

  # Write each instance's power for the grid stage
  set channel [open $power_file w]
  set sum 0.0
  set count 0
  foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {$power > 0.0} {
      puts $channel [list [[sta::sta_to_db_inst $inst] getName] $power]
      set sum [expr {$sum + $power}]
      incr count
    }
  }
  close $channel
  puts [format "Wrote the power of %d instances, %.2f mW, to %s" $count [expr {$sum * 1e3}] $power_file]
  if {abs($sum - $total) > 0.005 * $total} {
    stop "the instance powers add up to [expr {$sum * 1e3}] mW, not $power_mw mW"
  }
  puts "RESULT $scenario power 1 power_mw $power_mw scaled_mw [expr {$scale * $sum * 1e3}]"
  exit 0
}

# Load the database alone
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc unconnected_supplies {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      stop "[$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
        break
      }
    }
  }
  return $count
}

# Join the supply pins of cells added after the grid, which the grid analysis would otherwise leave
# without current
set count [unconnected_supplies $block]
puts "Instances with unconnected supply pins: $count, joining them by the database's rules"
global_connect
set count [unconnected_supplies $block]
if {$count > 0} {
  stop "$count instances still have unconnected supply pins"
}

# Check that each rail has its five taps, then keep only the first ones as sources when asked
foreach net $nets {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    stop "$net has no block pin"
  }
  if {[llength [$bterm getBPins]] != 5} {
    stop "$net has [llength [$bterm getBPins]] block pins, expected its five taps"
  }
  set pins {}
  foreach pin [$bterm getBPins] {
    lappend pins [list [[lindex [$pin getBoxes] 0] xMin] $pin]
  }
  foreach entry [lrange [lsort -integer -index 0 $pins] $taps end] {
    odb::dbBPin_destroy [lindex $entry 1]
  }
}

# List the taps kept, south edge first, each edge from west to east
foreach net $nets {
  set boxes {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set tap_boxes $net [lsort -integer -index 2 [lsort -integer -index 1 $boxes]]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

if {$stage eq "sources"} {
  # Read the timing libraries, because the grid's netlist cannot be written without them. The
  # analysis here only builds that netlist, and its figures are not used.
  foreach lib $libs {
    read_liberty $lib
  }

  # List the sources from each grid's netlist and check that each one lies on a tap
  set sources_channel [open $sources_file w]
  foreach net $nets {
    set spice_file $out_dir/sources_$net.sp
    puts "Analyzing $net only to write its netlist, not for its drop"
    analyze_power_grid -net $net
    write_pg_spice -net $net $spice_file
    set boxes [dict get $tap_boxes $net]
    set counts [lrepeat [llength $boxes] 0]
    set sources 0
    set channel [open $spice_file r]
    while {[gets $channel line] >= 0} {
      if {![string match V* $line]} {
        continue
      }
      incr sources
      if {![regexp {^V\S+ Node_(\S+)_(\d+)_(\d+) } $line -> layer x y]} {
        stop "cannot read the source $line"
      }
      set found -1
      for {set i 0} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes $i] box_layer x0 y0 x1 y1
        if {$layer eq $box_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set found $i
        }
      }
      if {$found < 0} {
        stop "$net source at $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um is not on a tap"
      }
      lset counts $found [expr {[lindex $counts $found] + 1}]
      puts $sources_channel "$net $found $layer,$x,$y"
    }
    close $channel
    file delete $spice_file
    puts "$net sources: $sources, all on the net's [llength $boxes] taps"
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      lassign [lindex $boxes $i] box_layer x0 y0 x1 y1
      puts [format "  tap %s x %.1f to %.1f um, y %.1f to %.1f um: %d sources" $box_layer \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [lindex $counts $i]]
      if {[lindex $counts $i] == 0} {
        stop "$net tap $i feeds nothing"
      }
    }
  }
  close $sources_channel
  puts "RESULT sources sources 1"
  exit 0
}

# Put the kit's resistances on every routing and cut layer of the database
foreach tech_layer [[ord::get_db_tech] getLayers] {
  if {[$tech_layer getType] ni {ROUTING CUT}} {
    continue
  }
  set name [$tech_layer getName]
  if {![dict exists $kit_resistance $name]} {
    stop "the kit's technology LEF gives no resistance for layer $name"
  }
  puts [format "Layer %s: %.4g ohm in the database, %.4g ohm from the kit" $name [$tech_layer getResistance] \
    [dict get $kit_resistance $name]]
  $tech_layer setResistance [dict get $kit_resistance $name]
}

# Set the scaled power on every instance. The grid analysis has no scale factor of its own.
if {![file readable $power_file]} {
  stop "cannot read $power_file"
}
set channel [open $power_file r]
set scaled 0.0
set count 0
while {[gets $channel line] >= 0} {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    stop "cannot read the power line $line"
  }
  lassign $line name power
  if {[$block findInst $name] eq "NULL"} {
    stop "$name is not in the database"
  }
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  set scaled [expr {$scaled + $scale * $power}]
  incr count
}
close $channel
set scaled_mw [expr {$scaled * 1e3}]
set expected_ma [expr {1e3 * $scaled / $supply}]
puts [format "Set %.2f times the power on %d instances: %.2f mW, %.1f mA a rail" $scale $count \
  $scaled_mw $expected_ma]

# Read the sources of both rails
if {![file readable $sources_file]} {
  stop "cannot read $sources_file"
}
set channel [open $sources_file r]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+) (\d+) (\S+,\d+,\d+)$} $line -> net tap node]} {
    stop "cannot read the source line $line"
  }
  set source_tap($net,$node) $tap
  dict incr source_counts "$net $tap"
}
close $channel

# Analyze each rail with its block pins as the only sources
set result "$scenario grid 1 grid_mw $scaled_mw"
foreach net $nets {
  set voltage_file $out_dir/${scenario}_$net.csv
  set current_file $out_dir/${scenario}_$net.em.csv
  tee -variable report [list analyze_power_grid -net $net -voltage_file $voltage_file \
    -enable_em -em_outfile $current_file]
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> grid_power]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst]} {
    stop "no IR report for $net"
  }
  if {abs($grid_power - $scaled) > 0.01 * $scaled} {
    stop "the grid analysis used [expr {$grid_power * 1e3}] mW, not $scaled_mw mW"
  }

  # Add up the current leaving the sources of each tap, from the resistors with one end on a source.
  # The current report gives magnitudes only. That is enough, because every source sits at the
  # rail's own voltage and so drives its resistors in one direction.
  set boxes [dict get $tap_boxes $net]
  set currents [lrepeat [llength $boxes] 0.0]
  set channel [open $current_file r]
  gets $channel header
  if {![string match "Node0 Layer,*,Current" $header]} {
    stop "cannot read the header of $current_file"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      stop "cannot read the current line $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    set node0 $net,$layer0,[expr {round($x0 * $dbu)}],[expr {round($y0 * $dbu)}]
    set node1 $net,$layer1,[expr {round($x1 * $dbu)}],[expr {round($y1 * $dbu)}]
    set at0 [info exists source_tap($node0)]
    set at1 [info exists source_tap($node1)]
    if {$at0 == $at1} {
      continue
    }
    set tap [expr {$at0 ? $source_tap($node0) : $source_tap($node1)}]
    lset currents $tap [expr {[lindex $currents $tap] + $current}]
  }
  close $channel
  file delete $current_file

  set total_ma 0.0
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] box_layer x0 y0 x1 y1
    set current_ma [expr {1e3 * [lindex $currents $i]}]
    set total_ma [expr {$total_ma + $current_ma}]
    set count [expr {[dict exists $source_counts "$net $i"] ? [dict get $source_counts "$net $i"] : 0}]
    puts [format "TAP %s %s %s x %.1f to %.1f um, y %.1f to %.1f um: %d sources, %.1f mA" $scenario \
      $net $box_layer [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $count $current_ma]
  }

  # Check that the sources deliver the set power and nothing more
  puts [format "%s sources deliver %.1f mA, expected %.1f mA" $net $total_ma $expected_ma]
  if {abs($total_ma - $expected_ma) > 0.01 * $current_pct * $expected_ma} {
    stop [format "%s sources deliver %.1f mA, not the %.1f mA of %.2f mW at %.1f V" $net $total_ma \
      $expected_ma $scaled_mw $supply]
  }

  # Find the worst instance terminal in the voltage file
  set channel [open $voltage_file r]
  gets $channel
  set worst_terminal 0.0
  set worst_place ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst_terminal} {
      set worst_terminal $drop
      set worst_place "$instance/$terminal at $x $y um"
    }
  }
  close $channel
  set drop_mv [expr {1e3 * max($worst, $worst_terminal)}]
  puts [format "%s worst drop %.2f mV (%.2f%%), worst terminal %s" $net $drop_mv \
    [expr {$drop_mv / ($supply * 10.0)}] $worst_place]
  append result " $net $drop_mv ${net}_ma $total_ma"
}
puts "RESULT $result"
