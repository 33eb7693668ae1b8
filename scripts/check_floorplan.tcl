# Floorplan check

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

foreach name {FLOORPLAN_ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOORPLAN CHECK FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(FLOORPLAN_ODB)]} {
  puts "FLOORPLAN CHECK FAIL: $::env(FLOORPLAN_ODB) does not exist"
  exit 1
}
read_db $::env(FLOORPLAN_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Targets
set utilization_target 52.0
set utilization_tolerance 3.0
# Release 1.3 adds its spare cells within release 1.2's placement (54.7%, run r29); judged only when
# the flow adds them (RELEASE_1V3=1)
set utilization_limit 54.7
set release_1v3 [expr {[info exists ::env(RELEASE_1V3)] && $::env(RELEASE_1V3) eq "1"}]
set aspect_limit 1.6
set pin_halo 20.0
set edge_halo 10.0
set signal_layers {Metal2 Metal3 Metal4 Metal5}

puts "Checking outline"
set aspect [expr {double(max([$core dx], [$core dy])) / min([$core dx], [$core dy])}]
puts [format "  core %s x %s um, aspect %.2f" [um [$core dx]] [um [$core dy]] $aspect]
if {$aspect > $aspect_limit} {
  fail "core aspect ratio $aspect is over $aspect_limit"
}

puts "Checking macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  fail "found [llength $macros] macros, expected 14"
}

# Sort each column from the south and check the facing of each slot
set columns [dict create west {} east {}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  set column [expr {[$box xMin] + [$box xMax] < 2 * [$core xCenter] ? "west" : "east"}]
  dict lappend columns $column [list [$box yMin] $inst]
}
dict for {column entries} $columns {
  set slot 0
  set previous {}
  foreach entry [lsort -integer -index 0 $entries] {
    incr slot
    set inst [lindex $entry 1]
    set name [$inst getName]
    set pins_north [expr {[$inst getOrient] in {MX R180}}]
    set wanted_north [expr {$slot % 2 == 1}]
    puts "  $column slot $slot: $name [$inst getOrient]"
    if {$pins_north != $wanted_north} {
      fail "$name in $column slot $slot faces [expr {$pins_north ? "north" : "south"}]"
    }
    if {$previous ne ""} {
      set gap [expr {[[$inst getBBox] yMin] - [[$previous getBBox] yMax]}]
      if {$gap < 0} {
        fail "$name overlaps [$previous getName]"
      }
      # Partners across a pin channel sit in one pair module
      if {$slot % 2 == 0} {
        regsub {\W+u_\w+\W+u_macro$} $name {} owner
        regsub {\W+u_\w+\W+u_macro$} [$previous getName] {} partner
        if {$owner ne $partner} {
          fail "$name faces [$previous getName] across a channel, but they belong to different pairs"
        }
      }
    }
    set previous $inst
  }
  if {$slot != 7} {
    fail "$column column holds $slot macros, expected 7"
  }
}

puts "Checking keep-outs"
set blockages {}
set mouths {}
set channel_rows {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    lappend channel_rows [$blockage getBBox]
  } elseif {[$blockage isSoft]} {
    lappend mouths [$blockage getBBox]
  } else {
    lappend blockages [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_north [expr {[$inst getOrient] in {MX R180}}]
  set south [expr {round(($pins_north ? $edge_halo : $pin_halo) * $dbu)}]
  set north [expr {round(($pins_north ? $pin_halo : $edge_halo) * $dbu)}]
  set side [expr {round($edge_halo * $dbu)}]
  set x0 [expr {max([$core xMin], [$box xMin] - $side)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $south)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $side)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $north)}]
  set covered 0
  foreach keepout $blockages {
    if {[$keepout xMin] <= $x0 && [$keepout yMin] <= $y0 && [$keepout xMax] >= $x1 && [$keepout yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers the halo of [$inst getName]"
  }
}

# No standard cell may sit under a keep-out
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  foreach keepout $blockages {
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies under a keep-out"
      }
      break
    }
  }
}
puts "  $intruders cells under keep-outs"

# Each pin channel keeps its inner end free and has its rows capped
puts "Checking pin channels"
set channels 0
dict for {column entries} $columns {
  set sorted [lsort -integer -index 0 $entries]
  for {set slot 1} {$slot < 7} {incr slot 2} {
    set lower [[lindex $sorted [expr {$slot - 1}] 1] getBBox]
    set upper [[lindex $sorted $slot 1] getBBox]
    set inner [expr {$column eq "west" ? [$lower xMax] : [$lower xMin]}]
    set y_mid [expr {([$lower yMax] + [$upper yMin]) / 2}]
    set mouth_found 0
    foreach mouth $mouths {
      if {[$mouth xMin] < $inner && [$mouth xMax] > $inner && [$mouth yMin] <= [$lower yMax] && [$mouth yMax] >= [$upper yMin]} {
        set mouth_found 1
      }
    }
    set rows_found 0
    foreach rows $channel_rows {
      if {[$rows yMin] < $y_mid && [$rows yMax] > $y_mid && [$rows xMin] < [$lower xMax] && [$rows xMax] > [$lower xMin]} {
        set rows_found 1
      }
    }
    if {!$mouth_found} {
      fail "no soft blockage over the inner end of the $column channel above slot $slot"
    }
    if {!$rows_found} {
      fail "no partial blockage over the rows of the $column channel above slot $slot"
    }
    incr channels [expr {$mouth_found && $rows_found}]
  }
}
puts "  $channels of 6 channels with a free mouth and capped rows"

puts "Checking utilization"
set blocked_area 0.0
foreach keepout $blockages {
  set blocked_area [expr {$blocked_area + double([$keepout getDX]) * [$keepout getDY]}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "  cells %.0f um2 over %.0f um2 free of macros and halos: %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $utilization_tolerance $utilization_target]
}
if {$release_1v3 && $utilization > $utilization_limit} {
  fail [format "utilization %.2f%% is over release 1.2's %.1f%%" $utilization $utilization_limit]
}

puts "Checking pins"
set taps {north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } else {
        set edge inside
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal2" || $edge ni {north south}} {
          fail "supply pin $name lies on $layer at the $edge edge"
        } else {
          dict lappend taps $edge [list [$box xMin] $name]
        }
        continue
      }
      if {[string match ch_* $name]} {
        set wanted west
      } elseif {[string match pl_* $name]} {
        set wanted east
      } else {
        set wanted north
      }
      if {$edge ne $wanted} {
        fail "$name lies at the $edge edge, expected $wanted"
      }
      if {$layer ni $signal_layers} {
        fail "$name lies on $layer"
      }
    }
  }
}
foreach {edge order} {north {VDD VSS VDD VSS VDD} south {VSS VDD VSS VDD VSS}} {
  set found {}
  foreach entry [lsort -integer -index 0 [dict get $taps $edge]] {
    lappend found [lindex $entry 1]
  }
  puts "  $edge taps: $found"
  if {$found ne $order} {
    fail "$edge taps are $found, expected $order"
  }
}

puts "Checking routing layers"
puts "  signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
if {$::env(MIN_ROUTING_LAYER) ne [lindex $signal_layers 0] || $::env(MAX_ROUTING_LAYER) ne [lindex $signal_layers end]} {
  fail "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
