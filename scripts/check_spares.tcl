# Spare pool check

set start_time [clock milliseconds]
set failures {}
set failure_lines [dict create]

# Print a failure, at most 20 lines a rule
proc fail {rule message} {
  global failures failure_lines
  lappend failures $rule
  dict incr failure_lines $rule
  set count [dict get $failure_lines $rule]
  if {$count <= 20} {
    puts "FAIL: $rule: $message"
  } elseif {$count == 21} {
    puts "FAIL: $rule: further failures of this rule are counted, not printed"
  }
}

# Fail on a release rule when judged, else only report it
proc judge {rule message} {
  if {$::judge} {
    fail $rule $message
  } else {
    puts "not judged: $rule: $message"
  }
}

# Print the verdict and leave
proc finish {summary} {
  global failures start_time
  puts [format "Checked in %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
  if {[llength $failures]} {
    puts "SPARE POOL FAIL: [llength $failures] failures ([join [lsort -unique $failures] {, }]); $summary"
    exit 1
  }
  puts "SPARE POOL PASS: $summary"
  exit 0
}

# Return the pin or port that drives a net, or an empty string
proc net_driver {net} {
  global driver_cache
  if {[info exists driver_cache($net)]} {
    return $driver_cache($net)
  }
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      set driver $bterm
    }
  }
  if {$driver eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
  }
  set driver_cache($net) $driver
  return $driver
}

proc is_port {object} {
  return [string match *dbBTerm* $object]
}

# Return true if a driver is the output of a spare module's tie cell
proc spare_tie {driver} {
  if {$driver eq "" || [is_port $driver]} {
    return 0
  }
  set inst [$driver getInst]
  return [expr {[regexp {^spare_m\d+_tie(lo|hi)_\d+$} [$inst getName]] && \
    [string match sg13g2_tie* [[$inst getMaster] getName]]}]
}

# Return the pins that a net reaches through buffers and delay cells, as pairs of pin and description.
# A port counts as pin "port".
proc loads_through_buffers {net {depth 0}} {
  if {$depth > 64} {
    return [list [list deep "a buffer chain deeper than 64 at [$net getName]"]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      set pin [[$iterm getMTerm] getName]
      lappend loads [list $pin "[$inst getName]/$pin"]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}

# Trace a clock net back to a scan group's OR gate through buffers, inverters, delay cells and clock
# gates. Return the group (-1 if none), what ended the trace and the clock gates passed.
proc trace_clock {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list -1 "no driver on [$net getName]" $gates]
    }
    if {[is_port $driver]} {
      return [list -1 "port [$driver getName]" $gates]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_scan_clock\.gen_group\\?\[(\d+)\\?\]\.u_merge\.} $name -> group]} {
      return [list $group $name $gates]
    }
    if {[string match sg13g2_slgcp* $master]} {
      lappend gates $name
      set pin CLK
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set pin A
    } else {
      return [list -1 "$name ($master)" $gates]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return [list -1 "$name/$pin unconnected" $gates]
    }
    set net [$iterm getNet]
  }
  return [list -1 "a clock path deeper than 64 cells" $gates]
}

if {[catch {

  # Read the inputs
  foreach name {CHECK_ODB CHECK_CHAINS SPARE_JUDGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set judge $::env(SPARE_JUDGE)
  if {$judge ni {0 1}} {
    error "SPARE_JUDGE is '$judge', not 0 or 1"
  }
  foreach file [list $::env(CHECK_ODB) $::env(CHECK_CHAINS)] {
    if {![file isfile $file] || ![file readable $file]} {
      error "cannot read $file"
    }
  }
  puts "Database $::env(CHECK_ODB)"
  puts "Scan chains $::env(CHECK_CHAINS)"
  if {$judge} {
    puts "Pool share, cover and counters are judged (release 1.3)"
  } else {
    puts "Pool share, cover and counters are reported, not judged"
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  if {$block eq "" || $block eq "NULL"} {
    error "no block in $::env(CHECK_ODB)"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Pool rules
  set short_kinds {a21o_1 a21oi_1 a221oi_1 and2_1 and3_1 and4_1 inv_1 nand2_1 nand2b_1 nand3_1 nand3b_1
    nand4_1 nor2_1 nor2b_1 nor3_1 nor4_1 o21ai_1 xnor2_1 buf_8 antennanp sdfrbpq_1}
  set kinds [lmap kind $short_kinds {string cat sg13g2_ $kind}]
  set detect_kinds {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1}
  set share_limit 1.0
  set cover_limit 200.0
  set counters_radius 300.0
  set counters_gates_needed 32
  set counters_flops_needed 4
  set tie_fanout 8

  # Sort the instances into spares, logic cells and counter flops, and sum the cell area
  set insts [$block getInsts]
  puts "Reading [llength $insts] instances"
  set area_of [dict create]
  set cell_area 0.0
  set cell_count 0
  set macro_count 0
  set logic {}
  set module_cells [dict create]
  set counter_flops {}
  foreach inst $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      incr macro_count
      continue
    }
    if {[regexp {^sg13g2_(fill|decap)_} $master_name]} continue
    if {![dict exists $area_of $master_name]} {
      dict set area_of $master_name [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + [dict get $area_of $master_name]}]
    incr cell_count
    set name [$inst getName]
    if {[regexp {^spare_m(\d+)_} $name -> module]} {
      dict lappend module_cells $module $inst
      continue
    }
    if {[string match sg13g2_antenna* $master_name]} continue
    set box [$inst getBBox]
    lappend logic [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $name
    if {[regexp {^u_reg_file\.(codewords|failures)\\?\[} $name] && [string match sg13g2_*df* $master_name]} {
      lappend counter_flops $inst
    }
  }
  puts [format "Cell area %.0f um2 in %d standard cells (fillers and decaps left out), %d macros left out" \
    $cell_area $cell_count $macro_count]
  puts "Logic cells [expr {[llength $logic] / 3}], spare modules [dict size $module_cells]"
  if {[dict size $module_cells] == 0} {
    fail pool "no spare cells (no instance named spare_mNN_*)"
    finish "no spares"
  }

  # Sort the spares by kind and find the used ones
  puts "Classifying the spares"
  set notes {}
  set spare_flops {}
  set used [dict create]
  set module_spares [dict create]
  set module_firm [dict create]
  set tie_count 0
  set tie_area 0.0
  set input_count 0
  set open_supplies {}
  foreach module [lsort [dict keys $module_cells]] {
    if {[string length $module] != 2} {
      lappend notes "module number $module is not two digits"
    }
    foreach inst [dict get $module_cells $module] {
      set name [$inst getName]
      set master_name [[$inst getMaster] getName]
      set short [string range $master_name 7 end]

      # Check every input for a driven net
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend open_supplies "$name/[[$iterm getMTerm] getName]"
        }
        if {![$iterm isInputSignal]} continue
        incr input_count
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail input "$name/$pin has no net"
        } elseif {[net_driver $net] eq ""} {
          fail input "$name/$pin is on [$net getName], which has no driver"
        }
      }

      # Ties belong to their module
      if {[string match sg13g2_tie* $master_name]} {
        incr tie_count
        set tie_area [expr {$tie_area + [dict get $area_of $master_name]}]
        dict lappend module_firm $module $inst
        if {![regexp "^spare_m${module}_${short}_(\\d+)\$" $name -> number]} {
          lappend notes "tie $name ($master_name) is named outside the scheme spare_mNN_tielo_K / spare_mNN_tiehi_K"
          continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set output $iterm
          }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
          lappend notes "tie $name drives no net"
          continue
        }
        set net [$output getNet]
        if {[$net getName] ne "spare_m${module}_${short}_net_$number"} {
          lappend notes "tie $name drives [$net getName], not spare_m${module}_${short}_net_$number"
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $tie_fanout} {
          lappend notes "tie net [$net getName] has $loads loads, more than $tie_fanout"
        }
        continue
      }

      if {![regexp "^spare_m${module}_${short}_\\d+\$" $name]} {
        lappend notes "$name ($master_name) is named outside the scheme spare_mNN_${short}_K"
      }
      dict lappend module_spares $module $inst
      if {[string match sg13g2_*df* $master_name]} {
        lappend spare_flops $inst
        if {[$inst isDoNotTouch]} {
          lappend notes "spare flop $name is dont_touch"
        }

        # A flop is used when D leaves its tie or Q reaches more than the next scan input
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL" && [net_driver $net] ne "" && ![spare_tie [net_driver $net]]} {
          set driver [net_driver $net]
          set source [expr {[is_port $driver] ? [$driver getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
          dict lappend used $name "D from $source"
        }
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} {
          foreach load [loads_through_buffers $net] {
            lassign $load pin description
            if {$pin eq "SCD" || ($pin eq "port" && [string match scan_out* $description])} continue
            dict lappend used $name "Q to $description"
          }
        }
        continue
      }
      dict lappend module_firm $module $inst
      if {![$inst isFixed] || ![$inst isDoNotTouch]} {
        lappend notes "$name is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {} : {, not dont_touch}}]"
      }

      # A diode is used when its pin leaves the tie net, a gate or buffer when its output has a load
      if {[string match sg13g2_antenna* $master_name]} {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set driver [net_driver [$iterm getNet]]
          if {$driver ne "" && ![spare_tie $driver]} {
            dict lappend used $name "on [[$iterm getNet] getName]"
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 0} {
          dict lappend used $name "drives [$net getName] ($loads loads)"
        }
      }
    }
  }
  puts "Spare inputs checked: $input_count"

  # Report supply pins left open. global_connect skips dont_touch cells (ODB-0383), so the firm spares
  # keep open supply pins in the database.
  if {[llength $open_supplies]} {
    lappend notes "[llength $open_supplies] supply pins of spare cells are on no net, e.g. [lindex $open_supplies 0]"
  }

  # Count, area and unused count by kind
  set kind_count [dict create]
  set kind_unused [dict create]
  dict for {module insts} $module_spares {
    foreach inst $insts {
      set master_name [[$inst getMaster] getName]
      dict incr kind_count $master_name
      if {![dict exists $used [$inst getName]]} {
        dict incr kind_unused $master_name
      }
    }
  }
  set other_kinds {}
  foreach master_name [lsort [dict keys $kind_count]] {
    if {$master_name ni $kinds} {
      lappend other_kinds $master_name
      lappend notes "spares of $master_name, which is no pool kind"
    }
  }
  puts ""
  puts [format "%-20s %6s %7s %11s %11s" kind count unused "area um2" "unused um2"]
  set pool_count 0
  set pool_area 0.0
  set unused_count 0
  set unused_area 0.0
  foreach master_name [concat $kinds $other_kinds] {
    set count [expr {[dict exists $kind_count $master_name] ? [dict get $kind_count $master_name] : 0}]
    set unused [expr {[dict exists $kind_unused $master_name] ? [dict get $kind_unused $master_name] : 0}]
    set area [expr {[dict exists $area_of $master_name] ? [dict get $area_of $master_name] : 0.0}]
    puts [format "%-20s %6d %7d %11.1f %11.1f" $master_name $count $unused [expr {$count * $area}] [expr {$unused * $area}]]
    incr pool_count $count
    incr unused_count $unused
    set pool_area [expr {$pool_area + $count * $area}]
    set unused_area [expr {$unused_area + $unused * $area}]
  }
  puts [format "%-20s %6d %7s %11.1f" "ties (no kind)" $tie_count - $tie_area]
  puts [format "Pool: %d spares in %d modules, %.1f um2 (with their %d ties %.1f um2), unused %d spares %.1f um2" \
    $pool_count [dict size $module_cells] $pool_area $tie_count [expr {$pool_area + $tie_area}] $unused_count $unused_area]
  set share [expr {100.0 * $unused_area / $cell_area}]
  puts [format "Unused spare area %.1f um2 is %.3f %% of the cell area %.0f um2 (at least %.1f %%)" \
    $unused_area $share $cell_area $share_limit]
  if {$share < $share_limit} {
    judge share [format "unused spare area %.1f um2 is %.3f %% of the cell area, under %.1f %%" $unused_area $share $share_limit]
  }

  # Used spares
  puts ""
  puts "Used spares: [dict size $used]"
  foreach name [lsort [dict keys $used]] {
    puts "  $name: [join [lsort -unique [dict get $used $name]] {, }]"
  }

  # Read the scan chains
  puts ""
  puts "Reading the scan chains"
  set chain_of [dict create]
  set chain_group [dict create]
  set chain_length [dict create]
  set chain_flops [dict create]
  set file [open $::env(CHECK_CHAINS)]
  set chain ""
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^chain\s+(\d+)\s+group\s+(\d+)\s+length\s+(\d+)$} $line -> chain group length]} {
      if {[dict exists $chain_group $chain]} {
        error "$::env(CHECK_CHAINS) line $line_number: chain $chain appears twice"
      }
      dict set chain_group $chain $group
      dict set chain_length $chain $length
      dict set chain_flops $chain {}
      continue
    }
    if {$chain eq "" || [regexp {\s} $line]} {
      error "$::env(CHECK_CHAINS) line $line_number cannot be read: $line"
    }
    dict lappend chain_flops $chain $line
    if {[dict exists $chain_of $line]} {
      fail chain "$line is in chain [dict get $chain_of $line] and chain $chain"
    }
    dict set chain_of $line $chain
  }
  close $file
  if {[dict size $chain_group] == 0} {
    error "$::env(CHECK_CHAINS) holds no chain"
  }
  dict for {chain flops} $chain_flops {
    if {[llength $flops] != [dict get $chain_length $chain]} {
      error "$::env(CHECK_CHAINS): chain $chain lists [llength $flops] flops, its header says [dict get $chain_length $chain]"
    }
  }
  set chains_by_group [dict create]
  dict for {chain group} $chain_group {
    dict lappend chains_by_group $group $chain
  }
  puts "Chains [dict size $chain_group] in [dict size $chains_by_group] groups, [dict size $chain_of] flops"
  if {[dict size $chain_group] != 16 || [dict size $chains_by_group] != 4 ||
      [lsort -unique [lmap {group chains} $chains_by_group {llength $chains}]] ne 4} {
    fail chain "the chain file holds [dict size $chain_group] chains in [dict size $chains_by_group] groups, not 4 chains in each of 4 groups"
  }

  # Trace each spare flop's clock to its group and find its chain
  puts ""
  puts "Spare flops: [llength $spare_flops]"
  set spare_group [dict create]
  set spare_names [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops] {
    set name [$inst getName]
    dict set spare_names $name 1
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      fail clock "$name has no clock net"
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set leaf "[$net getName] (no driver)"
    } elseif {[is_port $driver]} {
      set leaf "[$net getName] from port [$driver getName]"
    } else {
      set leaf "[$net getName] from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
    lassign [trace_clock $net] group root gates
    if {[llength $gates]} {
      fail clock "$name is clocked through the clock gate [join $gates {, }]"
    }
    if {$group < 0} {
      fail clock "$name reaches no scan group root: its clock ends at $root"
      set group_text "no group"
    } else {
      dict set spare_group $name $group
      set group_text "group $group"
    }
    if {![dict exists $chain_of $name]} {
      fail chain "$name is in no scan chain"
      set chain_text "no chain"
    } else {
      set chain [dict get $chain_of $name]
      set chain_text "chain $chain (group [dict get $chain_group $chain])"
      if {$group >= 0 && [dict get $chain_group $chain] != $group} {
        fail chain "$name of group $group is in chain $chain of group [dict get $chain_group $chain]"
      }
    }
    set state [expr {[dict exists $used $name] ? "used" : "unused"}]
    puts "  $name: leaf $leaf, $group_text, $chain_text, $state"
  }

  # Count the spare flops of each chain
  set counts {}
  dict for {chain flops} $chain_flops {
    set count 0
    foreach flop $flops {
      if {[dict exists $spare_names $flop]} {
        incr count
      } elseif {[regexp {^spare_m\d+_} $flop]} {
        fail chain "$flop in chain $chain is no spare flop of the database"
      }
    }
    lappend counts "$chain:$count"
  }
  puts "Spare flops per chain: [join $counts { }]"
  set distinct [lsort -unique -integer [lmap entry $counts {lindex [split $entry :] 1}]]
  if {[llength $distinct] > 1} {
    fail balance "the chains hold different numbers of spare flops ([join $counts { }])"
  }

  # Place each module at the centre of its firm cells and find the full ones. Any scan flop counts
  # as the flop kind, because the flops are free and timing repair can resize them.
  puts ""
  set positions [dict create]
  set full_positions {}
  foreach module [lsort [dict keys $module_cells]] {
    if {![dict exists $module_firm $module]} {
      puts "  module $module has no firm cells, so no position"
      continue
    }
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst [dict get $module_firm $module] {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    dict set positions $module [list $x $y]
    set missing {}
    foreach kind $kinds {
      set present 0
      set free 0
      if {[dict exists $module_spares $module]} {
        foreach inst [dict get $module_spares $module] {
          set master_name [[$inst getMaster] getName]
          if {$master_name ne $kind && !([string match sg13g2_sdf* $kind] && [string match sg13g2_sdf* $master_name])} continue
          set present 1
          if {![dict exists $used [$inst getName]]} {
            set free 1
            break
          }
        }
      }
      if {!$present} {
        lappend missing "[string range $kind 7 end] (none)"
      } elseif {!$free} {
        lappend missing "[string range $kind 7 end] (used)"
      }
    }
    if {[llength $missing]} {
      puts [format "  module %s at (%.1f, %.1f) um is not full: %s" $module $x $y [join $missing {, }]]
    } else {
      lappend full_positions $x $y $module
    }
  }
  puts "Full modules: [expr {[llength $full_positions] / 3}] of [dict size $module_cells]"

  # Find each logic cell's nearest full module. The die is cut into tiles, and each tile keeps the
  # modules that can be nearest to some point of it.
  puts "Measuring cover of [expr {[llength $logic] / 3}] logic cells"
  set farthest -1.0
  set farthest_cell ""
  set farthest_module ""
  set beyond 0
  if {[llength $full_positions] == 0} {
    judge cover "no full module, so no logic cell is covered"
  } else {
    set tile 50.0
    set candidates [dict create]
    foreach {x y name} $logic {
      set column [expr {int(floor($x / $tile))}]
      set row [expr {int(floor($y / $tile))}]
      set key $column,$row
      if {![dict exists $candidates $key]} {
        set left [expr {$column * $tile}]
        set right [expr {$left + $tile}]
        set bottom [expr {$row * $tile}]
        set top [expr {$bottom + $tile}]
        set bound Inf
        foreach {px py module} $full_positions {
          set bound [expr {min($bound, max(abs($px - $left), abs($px - $right)) + max(abs($py - $bottom), abs($py - $top)))}]
        }
        set near {}
        foreach {px py module} $full_positions {
          if {max(0.0, $left - $px, $px - $right) + max(0.0, $bottom - $py, $py - $top) <= $bound} {
            lappend near $px $py $module
          }
        }
        dict set candidates $key $near
      }
      set best Inf
      foreach {px py module} [dict get $candidates $key] {
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best} {
          set best $distance
          set best_module $module
        }
      }
      if {$best > $cover_limit} {
        incr beyond
      }
      if {$best > $farthest} {
        set farthest $best
        set farthest_cell [format "%s at (%.1f, %.1f) um" $name $x $y]
        set farthest_module $best_module
      }
    }
    puts [format "Farthest logic cell from a full module: %.1f um, %s, nearest module %s (at most %.0f um)" \
      $farthest $farthest_cell $farthest_module $cover_limit]
    puts [format "Logic cells further than %.0f um from a full module: %d" $cover_limit $beyond]
    if {$farthest > $cover_limit} {
      judge cover [format "logic cell %s is %.1f um from the nearest full module %s, over %.0f um (%d cells over)" \
        $farthest_cell $farthest $farthest_module $cover_limit $beyond]
    }
  }

  # Count the spares near the register file's counters
  puts ""
  if {[llength $counter_flops] == 0} {
    error "no u_reg_file codewords or failures flops in the database"
  }
  # Use the mean of the flop centres, around which the counters' module was planned
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $counter_flops {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set counters_x [expr {$sum_x / [llength $counter_flops] / $dbu}]
  set counters_y [expr {$sum_y / [llength $counter_flops] / $dbu}]
  set counter_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $counter_flops]
  set traced [lindex $counter_flops 0]
  lassign [trace_clock [[$traced findITerm CLK] getNet]] counters_group root gates
  if {$counters_group < 0} {
    error "the clock of [$traced getName] reaches no scan group root: it ends at $root"
  }
  puts [format "Counters: %d flops in (%.1f, %.1f) to (%.1f, %.1f) um, mean centre (%.1f, %.1f) um, scan group %d (from %s)" \
    [llength $counter_flops] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
    $counters_x $counters_y $counters_group [$traced getName]]
  set near_gates 0
  set near_flops 0
  dict for {module position} $positions {
    lassign $position x y
    set distance [expr {abs($x - $counters_x) + abs($y - $counters_y)}]
    if {$distance > $counters_radius} continue
    set gates 0
    set flops 0
    if {[dict exists $module_spares $module]} {
      foreach inst [dict get $module_spares $module] {
        set name [$inst getName]
        if {[dict exists $used $name]} continue
        if {[[$inst getMaster] getName] in $detect_kinds} {
          incr gates
        } elseif {[dict exists $spare_group $name] && [dict get $spare_group $name] == $counters_group} {
          incr flops
        }
      }
    }
    puts [format "  module %s at %.1f um: %d unused nand2/nor2/and2, %d unused flops of group %d" \
      $module $distance $gates $flops $counters_group]
    incr near_gates $gates
    incr near_flops $flops
  }
  puts [format "Within %.0f um of the counters: %d unused two-input gates (at least %d), %d unused flops of group %d (at least %d)" \
    $counters_radius $near_gates $counters_gates_needed $near_flops $counters_group $counters_flops_needed]
  if {$near_gates < $counters_gates_needed} {
    judge counters "$near_gates unused nand2/nor2/and2 spares within [format %.0f $counters_radius] um of the counters, fewer than $counters_gates_needed"
  }
  if {$near_flops < $counters_flops_needed} {
    judge counters "$near_flops unused spare flops of group $counters_group within [format %.0f $counters_radius] um of the counters, fewer than $counters_flops_needed"
  }

  # Print what is odd but not a rule
  if {[llength $notes]} {
    puts ""
    puts "Notes: [llength $notes]"
    foreach note [lrange $notes 0 29] {
      puts "  note: $note"
    }
    if {[llength $notes] > 30} {
      puts "  ... [expr {[llength $notes] - 30}] more notes"
    }
  }

  puts ""
  finish [format "%d modules, %d spares, unused %.1f um2 (%.3f %% of cell area), farthest logic cell %.1f um, %d gates and %d flops near the counters%s" \
    [dict size $module_cells] $pool_count $unused_area $share $farthest $near_gates $near_flops \
    [expr {$judge ? "" : ", share, cover and counters not judged"}]]

} message]} {
  puts "FAIL: read: $message"
  puts "SPARE POOL FAIL: the check could not run"
  exit 1
}
