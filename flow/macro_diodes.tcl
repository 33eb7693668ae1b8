# Macro pin diodes

# The macros' abstracts give the router no antenna area for the gates behind their pins, and the
# SRAM's own wire takes up to 41% of the limit, so check_antennas passes nets that break the rule
# in the GDS. Each macro input gets a diode beside its pin, and each gate that a macro drives gets
# one beside its input, since the macro's driver joins the net only on the pin's metal. Every later
# ECO round calls this again, adding what a moved or new cell needs and removing diodes that no
# longer serve a pin.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_prefix macro_diode_
# An input's diode stands in the first rows of the pin halo (flow/halos.tcl), which are cut out of
# the halo's blockage for them. A diode within reach of a pin on its net counts as serving it.
set ::macro_diode_strip_depth 12.0
set ::macro_diode_input_reach 25.0
# A driven gate's diode goes beside it, and legalization among the locked cells around an SRAM's
# output registers took one 27.7 um away on the first trial's clock tree database.
set ::macro_diode_load_reach 40.0
# Search up to this many sites along the strip for room
set ::macro_diode_search 400

proc macro_diode_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc macro_diode_is_own {inst} {
  return [string match "$::macro_diode_prefix*" [$inst getName]]
}

proc macro_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The pins lie on the south edge in R0 and MY, on the north edge in MX and R180
proc macro_diode_pins_north {macro} {
  return [expr {[$macro getOrient] in {MX R180}}]
}

# Return the rows of a macro's diode strip, nearest to the macro first
proc macro_diode_strip_rows {block macro} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$macro getBBox]
  set depth [expr {round($::macro_diode_strip_depth * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
    if {[macro_diode_pins_north $macro]} {
      if {[$row_box yMin] >= [$box yMax] && [$row_box yMax] <= [$box yMax] + $depth} {
        lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
      }
    } elseif {[$row_box yMax] <= [$box yMin] && [$row_box yMin] >= [$box yMin] - $depth} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  if {![llength $rows]} {
    utl::error FLW 1034 "No row lies within $::macro_diode_strip_depth um of the pin edge of [$macro getName]."
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

# Cut the strip out of every hard blockage that covers it
proc macro_diode_clear_strip {block macro rows} {
  set box [$macro getBBox]
  set y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
  set x0 [$box xMin]
  set x1 [$box xMax]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set cover [$blockage getBBox]
    set bx0 [$cover xMin]
    set by0 [$cover yMin]
    set bx1 [$cover xMax]
    set by1 [$cover yMax]
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    set pieces {}
    if {$by0 < $y0} {lappend pieces [list $bx0 $by0 $bx1 $y0]}
    if {$by1 > $y1} {lappend pieces [list $bx0 $y1 $bx1 $by1]}
    if {$bx0 < $x0} {lappend pieces [list $bx0 [expr {max($by0, $y0)}] $x0 [expr {min($by1, $y1)}]]}
    if {$bx1 > $x1} {lappend pieces [list $x1 [expr {max($by0, $y0)}] $bx1 [expr {min($by1, $y1)}]]}
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      odb::dbBlockage_create $block {*}$piece
    }
  }
}

# Fence the strip, so that legalization keeps every other cell out of it, and return its group
proc macro_diode_fence {block macro rows} {
  set name "${::macro_diode_prefix}strip_[string map {. _} [$macro getName]]"
  set box [$macro getBBox]
  set x0 [$box xMin]
  set y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set x1 [$box xMax]
  set y1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
  }

  # Take in the own diodes that stand in the strip outside any group
  foreach inst [$block getInsts] {
    if {![macro_diode_is_own $inst] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
    }
  }
  return $group
}

# Return the pins that need a diode, each as {iterm x y reach}
proc macro_diode_targets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lassign [macro_diode_center $iterm] x y
        lappend targets [list $iterm $x $y [expr {round($::macro_diode_input_reach * $dbu)}]]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load eq $iterm || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]
              || [macro_diode_is_diode $load_inst]} continue
          lassign [macro_diode_center $load] x y
          lappend targets [list $load $x $y [expr {round($::macro_diode_load_reach * $dbu)}]]
        }
      }
    }
  }
  return $targets
}

# Mark the sites of a row that cells take
proc macro_diode_occupancy {block row} {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set sites {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]
        || [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    set first [expr {([$box xMin] - [$row_box xMin]) / $site}]
    set last [expr {([$box xMax] - [$row_box xMin] + $site - 1) / $site}]
    for {set index $first} {$index < $last} {incr index} {
      dict set sites $index 1
    }
  }
  return $sites
}

# Find free sites for a diode in the strip nearest to x, within the macro's width, and take them
proc macro_diode_slot {rows_var occupancy_var macro x width} {
  upvar $rows_var rows $occupancy_var occupancy
  set box [$macro getBBox]
  set best {}
  foreach row $rows {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {([$box xMin] - [$row_box xMin] + $site - 1) / $site}]
    set last [expr {([$box xMax] - [$row_box xMin]) / $site - $width}]
    set wanted [expr {round(($x - [$row_box xMin]) / double($site) - $width / 2.0)}]
    for {set offset 0} {$offset <= $::macro_diode_search} {incr offset} {
      if {$best ne "" && $offset >= [lindex $best 0]} break
      foreach start [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]] {
        if {$start < $first || $start > $last} continue
        set free 1
        for {set index $start} {$index < $start + $width} {incr index} {
          if {[dict exists $occupancy([$row getName]) $index]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $offset $row $start]
          break
        }
      }
      if {$best ne "" && [lindex $best 1] eq $row} break
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best offset row start
  for {set index $start} {$index < $start + $width} {incr index} {
    dict set occupancy([$row getName]) $index 1
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  return [list [expr {[$row_box xMin] + $start * $site}] [$row_box yMin] [$row getOrient]]
}

proc add_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 1030 "Diode cell $::macro_diode_master not found."
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {[$master getWidth] / $site_width}]

  # Number new diodes above every own diode of the call's start. An ECO round locks the cells that
  # kept their name and master, so a new diode under a removed one's name would not be legalized.
  set index 0
  foreach inst [$block getInsts] {
    if {[macro_diode_is_own $inst] && [regexp "^$::macro_diode_prefix\\d+$" [$inst getName]]} {
      set index [expr {max($index, [string range [$inst getName] [string length $::macro_diode_prefix] end] + 1)}]
    }
  }

  # Find the diodes on each net
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {![macro_diode_is_diode $inst]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend diodes [$net getName] [list $inst $x $y]
  }

  # Find the pins that no diode serves within reach
  set serving [dict create]
  set unserved {}
  foreach target [macro_diode_targets $block] {
    lassign $target iterm x y reach
    set net [$iterm getNet]
    set found 0
    if {[dict exists $diodes [$net getName]]} {
      foreach entry [dict get $diodes [$net getName]] {
        lassign $entry diode diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          dict set serving [$diode getName] 1
          set found 1
          break
        }
      }
    }
    if {!$found} {
      lappend unserved $target
    }
  }

  # Remove own diodes that serve no pin now, before their sites are counted
  set removed 0
  foreach inst [$block getInsts] {
    if {![macro_diode_is_own $inst] || [dict exists $serving [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [dict exists $diodes [$net getName]]} {
      dict set diodes [$net getName] [lsearch -all -inline -not -exact -index 0 [dict get $diodes [$net getName]] $inst]
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  # Clear and fence each macro's strip, and find the sites taken in it
  set strips [dict create]
  set fences [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set rows [macro_diode_strip_rows $block $inst]
    macro_diode_clear_strip $block $inst $rows
    dict set strips [$inst getName] $rows
    dict set fences [$inst getName] [macro_diode_fence $block $inst $rows]
    foreach row $rows {
      set occupancy([$row getName]) [macro_diode_occupancy $block $row]
    }
  }

  # Add a diode to each pin without one, a new diode serving the later pins of its net in reach
  set added 0
  foreach target $unserved {
    lassign $target iterm x y reach
    set net [$iterm getNet]
    set found 0
    if {[dict exists $diodes [$net getName]]} {
      foreach entry [dict get $diodes [$net getName]] {
        lassign $entry diode diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set found 1
          break
        }
      }
    }
    if {$found} continue

    # Place an input's diode in its macro's strip, and a load's diode on the load for legalization
    set inst [$iterm getInst]
    set orient R0
    if {[[$inst getMaster] isBlock]} {
      set rows [dict get $strips [$inst getName]]
      set slot [macro_diode_slot rows occupancy $inst $x $width]
      if {$slot eq ""} {
        utl::error FLW 1035 "No room for a diode in the strip of [$inst getName] near [$iterm getMTerm]."
      }
      lassign $slot x y orient
    }
    while {[$block findInst "$::macro_diode_prefix$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "$::macro_diode_prefix$index"]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[[$inst getMaster] isBlock]} {
      [dict get $fences [$inst getName]] addInst $diode
    }
    dict lappend diodes [$net getName] [list $diode $x $y]
    dict set serving [$diode getName] 1
    incr added
  }
  global_connect
  utl::info FLW 1031 "Macro pin diodes: $added added, $removed removed, [dict size $serving] serving."
  return $added
}

# Legalize with the placed cells named in the dict keep locked, so that only the others move
proc macro_diode_legalize {keep} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize an ECO's cells with the diodes that add_macro_diodes gave them, the cells named in keep
# locked. A resized or new cell that finds no room where it stands is moved, away from its diode, so
# the pins then out of reach get a diode again, and those diodes are legalized alone.
proc legalize_with_macro_diodes {keep} {
  set block [ord::get_db_block]
  macro_diode_legalize $keep
  set present [dict create]
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  if {[add_macro_diodes]} {
    macro_diode_legalize $present
  }
  check_placement -verbose
  report_macro_diodes
}

# Report the farthest diode from the pin it serves, after legalization
proc report_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst(INPUT) 0
  set worst(LOAD) 0
  set missing 0
  set unserved {}
  foreach target [macro_diode_targets $block] {
    lassign $target iterm x y reach
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "INPUT" : "LOAD"}]
    set best -1
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {![macro_diode_is_diode $inst]} continue
      lassign [$inst getLocation] diode_x diode_y
      set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    if {$best < 0 || $best > $reach} {
      incr missing
      lappend unserved [format "%s/%s (%s)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {$best < 0 ? "none on the net" : [format "%.1f um" [expr {$best / double($dbu)}]]}]]
    } elseif {$best > $worst($kind)} {
      set worst($kind) $best
    }
  }
  utl::info FLW 1032 [format "Macro pin diodes: farthest %.1f um from a macro input, %.1f um from a driven gate, %d pins without one within reach." \
    [expr {$worst(INPUT) / double($dbu)}] [expr {$worst(LOAD) / double($dbu)}] $missing]
  if {$missing} {
    utl::error FLW 1033 "$missing macro pins or driven gates have no diode within reach, such as [join [lrange $unserved 0 4] {, }]."
  }
}
