# Spare cells

# Each module holds one gate of every kind that release 1.1's counter-clearing change used, an
# sg13g2_buf_8, an antenna diode and its scan flops. The counters' module beside the register file
# adds the two-input gates and flops that saturating CODEWORDS and FAILURES take. Gates, buffers,
# diodes and ties are FIRM (DEF FIXED) and dont_touch. The flops stay free, because the tree builder stops on
# a dont_touch sink (ODB-0370), and they hang on the ungated root of their scan group's clock, so
# that the scan stitch puts them in their group's chains and the tree gives them a leaf.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_gates {a21o_1 a21oi_1 a221oi_1 and2_1 and3_1 and4_1 inv_1 nand2_1 nand2b_1 nand3_1 nand3b_1
  nand4_1 nor2_1 nor2b_1 nor3_1 nor4_1 o21ai_1 xnor2_1 buf_8 antennanp}
set counters_gates [concat [lrepeat 36 nand2_1] [lrepeat 18 nor2_1] [lrepeat 2 and2_1]]
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_fanout 8
set module_width [expr {round(32.0 * $dbu)}]
set ::spare_flops {}

# Group roots: the nets of the scan clock unit's OR gates
set group_roots [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_clock\.gen_group\\?\[(\d)\\?\]\.u_merge\.} [$inst getName] -> group]} {
    dict set group_roots $group [[$inst findITerm X] getNet]
  }
}
if {[dict size $group_roots] != 4} {
  utl::error FLW 1002 "Found [dict size $group_roots] scan group roots, expected 4."
}

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]

# Return the rows that hold a point, the one at the point first and then outward
proc spare_rows {rows x y} {
  set found {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$x >= $row_x0 && $x <= $row_x1} {
      lappend found [list [expr {abs($row_y - $y)}] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set module_file [file join [file dirname [info script]] spare_modules.txt]
set modules [open $module_file]
set module_lines {}
while {[gets $modules line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend module_lines $line
}
close $modules

# Give each flop of a full module the scan group with most registers within 150 um, within each
# group's total from the module file. A spare flop far from its group's registers draws the
# group's tree out to it: in run r38, with the groups dealt in turn, 26 of the 80 stood over 100 um
# from any register of their group, and the groups' trees came out 0.25 to 0.3 ns deeper.
source [file join [file dirname [info script]] scan_groups.tcl]
set reach [expr {round(150.0 * $dbu)}]
set flop_places [dict create 0 {} 1 {} 2 {} 3 {}]
dict for {group flops} [scan_flops_by_group $block] {
  dict set flop_places $group [lmap inst $flops {$inst getLocation}]
}
set nearby [dict create]
set quota [dict create 0 0 1 0 2 0 3 0]
foreach line $module_lines {
  lassign $line number x_um y_um kind
  foreach group [lrange $line 4 end] {
    dict incr quota $group
  }
  if {$kind ne "full"} {
    foreach group [lrange $line 4 end] {
      dict incr quota $group -1
    }
    continue
  }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set counts [dict create 0 0 1 0 2 0 3 0]
  dict for {group places} $flop_places {
    foreach place $places {
      lassign $place flop_x flop_y
      if {abs($flop_x - $x) + abs($flop_y - $y) <= $reach} {
        dict incr counts $group
      }
    }
  }
  dict set nearby $number $counts
}
set assigned [dict create]
set order [lsort -integer -index 1 [lmap line $module_lines {
  if {[lindex $line 3] ne "full"} continue
  set counts [dict get $nearby [lindex $line 0]]
  list [lindex $line 0] [llength [lmap group {0 1 2 3} {expr {[dict get $counts $group] > 0 ? $group : [continue]}}]] [llength [lrange $line 4 end]]
}]]
foreach entry $order {
  lassign $entry number choices slots
  set counts [dict get $nearby $number]
  set groups {}
  for {set slot 0} {$slot < $slots} {incr slot} {
    set best -1
    foreach group {0 1 2 3} {
      if {[dict get $quota $group] <= 0} continue
      if {$best < 0 || [dict get $counts $group] > [dict get $counts $best]} {
        set best $group
      }
    }
    lappend groups $best
    dict incr quota $best -1
    dict set counts $best [expr {[dict get $counts $best] / 2}]
  }
  dict set assigned $number $groups
}
utl::info FLW 1011 "Spare flops given to the scan groups with most registers within 150 um of their module."
set module_count 0
set cell_count 0
set kept {}
set occupied [dict create]
set spare_area 0
foreach line $module_lines {
  lassign $line number x_um y_um kind
  set groups [expr {$kind eq "full" ? [dict get $assigned $number] : [lrange $line 4 end]}]
  set prefix [format spare_m%02d $number]
  set masters [lmap gate $spare_gates {string cat sg13g2_ $gate}]
  if {$kind eq "counters"} {
    lappend masters {*}[lmap gate $counters_gates {string cat sg13g2_ $gate}]
  } elseif {$kind ne "full"} {
    utl::error FLW 1003 "Unknown spare module kind $kind in $module_file."
  }

  # Make the cells, flops last
  set cells {}
  set index [dict create]
  foreach master [concat $masters [lrepeat [llength $groups] $spare_flop]] {
    set short [string range $master 7 end]
    dict incr index $short
    set name "${prefix}_${short}_[expr {[dict get $index $short] - 1}]"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1004 "Cannot make spare cell $name."
    }
    lappend cells $inst
  }

  # Tie every input. RESET_B goes high, so a spare flop holds no reset and scan loads it.
  set low_pins {}
  set high_pins {}
  set flop_number 0
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $spare_flop} {
      set group [lindex $groups $flop_number]
      incr flop_number
      [$inst findITerm CLK] connect [dict get $group_roots $group]
      lappend low_pins [$inst findITerm D]
      lappend high_pins [$inst findITerm RESET_B]
      lappend ::spare_flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }
  foreach {kind_name master pins} [list lo sg13g2_tielo $low_pins hi sg13g2_tiehi $high_pins] {
    set output_pin [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    for {set start 0} {$start < [llength $pins]} {incr start $spare_tie_fanout} {
      set tie_number [expr {$start / $spare_tie_fanout}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "${prefix}_tie${kind_name}_$tie_number"]
      set net [odb::dbNet_create $block "${prefix}_tie${kind_name}_net_$tie_number"]
      [$tie findITerm $output_pin] connect $net
      foreach iterm [lrange $pins $start [expr {$start + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      set cells [linsert $cells 0 $tie]
    }
  }

  # Lay the cells out in rows from the centre row outward, each row at most the module's width
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set module_rows [spare_rows $rows $x $y]
  set row_index 0
  set used 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$used + $width > $module_width} {
      incr row_index
      set used 0
    }
    if {$row_index >= [llength $module_rows]} {
      utl::error FLW 1005 "Spare module $number at ($x_um, $y_um) has no room."
    }
    lassign [lindex $module_rows $row_index] row_y row_x0 row_x1 orient site
    set site_width [$site getWidth]
    set left [expr {$row_x0 + (($x - $module_width / 2 - $row_x0) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation [expr {$left + $used}] $row_y
    set x0 [expr {$left + $used}]
    set x1 [expr {$x0 + $width}]
    foreach span [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        utl::error FLW 1007 "Spare cell [$inst getName] overlaps [lindex $span 2]."
      }
    }
    dict lappend occupied $row_y [list $x0 $x1 [$inst getName]]
    incr used $width
    incr cell_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne $spare_flop} {
      lappend kept $inst
    }
  }
  incr module_count
}

# Connect the supplies before dont_touch, which global_connect skips. A global_connect here, with
# the timer loaded, took the placement step from 3 to 20 minutes.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst $kept {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {[dict exists $supplies $type]} {
      $iterm connect [dict get $supplies $type]
    }
  }
  $inst setDoNotTouch 1
}
utl::info FLW 1006 [format "Spare cells: %d in %d modules, %.1f um2, %d scan flops." $cell_count $module_count \
  $spare_area [llength $::spare_flops]]
