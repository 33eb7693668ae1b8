# Standard-cell area by class

set ::started [clock milliseconds]

proc fail {message} {
  puts "AREA BREAKDOWN FAIL: $message"
  flush stdout
  # Leave no half-written CSV behind
  if {[info exists ::csv_part]} {
    catch {close $::csv}
    file delete -force $::csv_part
  }
  exit 1
}

proc progress {message} {
  puts [format "area_breakdown: %s (%.1f s)" $message [expr {([clock milliseconds] - $::started) / 1000.0}]]
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc label_of {path} {
  return "[file tail [file dirname $path]]/[file rootname [file tail $path]]"
}

proc commas {value} {
  set text [format %.0f $value]
  set sign ""
  if {[string index $text 0] eq "-"} {
    set sign -
    set text [string range $text 1 end]
  }
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $sign$text
}

# Inputs
set stages {}
if {[setting AREA_STAGES] ne ""} {
  set stages [setting AREA_STAGES]
} elseif {[setting AREA_RESULTS] ne ""} {
  set results [setting AREA_RESULTS]
  foreach stage {1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_route} {
    lappend stages $results/base/$stage.odb
  }
  foreach stage {5_eco_in 5_eco_1 5_eco_2 5_eco_3 6_1_fill 6_final} {
    lappend stages $results/[setting AREA_ECO_VARIANT eco]/$stage.odb
  }
} else {
  fail "set AREA_STAGES to the stage databases in flow order, or AREA_RESULTS to the flow's results folder"
}
set csv_path [setting AREA_CSV]
if {$csv_path eq ""} {
  fail "set AREA_CSV to the CSV file to write"
}
set eco_variant [setting AREA_ECO_VARIANT eco]
set labels [lmap path $stages {label_of $path}]
if {[llength [lsort -unique $labels]] != [llength $labels]} {
  fail "two stage databases share a label: $labels"
}
set report_labels [setting AREA_REPORT [list base/3_place [lindex $labels end]]]
foreach label $report_labels {
  if {[lsearch -exact $labels $label] < 0} {
    fail "AREA_REPORT names $label, which is not among the stages ($labels)"
  }
}
foreach path $stages {
  if {![file exists $path]} {
    fail "missing database $path"
  }
  if {![file readable $path] || [file size $path] == 0} {
    fail "unreadable or empty database $path"
  }
}
set signoff_json [setting AREA_SIGNOFF_JSON]
if {$signoff_json ne "" && ![file readable $signoff_json]} {
  fail "cannot read the sign-off report $signoff_json"
}
progress "[llength $stages] stage databases, breaking down [join $report_labels {, }]"

# The flow step that a database closes, from its label
proc phase_of {label} {
  lassign [split $label /] variant stage
  if {$variant eq $::eco_variant} { return eco }
  switch -regexp -- $stage {
    {^1_} { return synth }
    {^2_} { return floorplan }
    {^3_3} { return place_gp }
    {^3_4} { return place_resize }
    {^3_} { return place_dp }
    {^4_} { return cts }
    {^5_|^6_} { return route }
  }
  fail "cannot tell which flow step made $label"
}
foreach label $labels {
  phase_of $label
}
set phase_names {
  synth "synthesis" floorplan "floorplan" place_gp "global placement" place_resize "repair_design after placement"
  place_dp "detailed placement" cts "clock tree stage" route "routing" eco "timing ECO"
}

# Masters
set ::master_area [dict create]
set ::master_kind [dict create]
proc master_facts {master dbu} {
  set name [$master getName]
  if {[dict exists $::master_kind $name]} return
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs } else { incr inputs }
  }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} $name]} {
    set kind filler
  } elseif {[string match CORE* $type]} {
    set kind [expr {$inputs + $outputs > 0 ? "cell" : "nosignal"}]
  } else {
    set kind other
  }
  dict set ::master_kind $name [list $kind $type [expr {$inputs == 1 && $outputs == 1}] [expr {$inputs + $outputs}]]
  dict set ::master_area $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc kind {master} { lindex [dict get $::master_kind $master] 0 }
proc passthrough {master} { lindex [dict get $::master_kind $master] 2 }
proc area {master} { dict get $::master_area $master }

# A master's kind for comparing databases: the name without its drive strength, buffers and delay
# cells as one
proc family {master} {
  regsub {_\d+$} $master {} family
  if {[regexp {^sg13g2_(buf|dlygate)} $family]} {
    return buffer
  }
  return $family
}
proc change_kind {old new} {
  if {[family $old] eq [family $new]} {
    return sizing
  }
  if {[string match sg13g2_df* $old] && [string match sg13g2_sdf* $new]
      && [family [string map {sg13g2_sdf sg13g2_df} $new]] eq [family $old]} {
    return scan
  }
  return other
}

proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return "(no unit prefix)"
}

# Rows within a class, from the name. The class itself never depends on these.
set ::row_names {
  place {
    {^input\d+$} "port buffers, inputs (buffer_ports, input*)"
    {^output\d+$} "port buffers, outputs (buffer_ports, output*)"
    {^place\d+$} "timing-driven global placement (place*)"
    {^scan_(in|out)_buffer_\d+$} "scan chain port buffers (flow/scan_stitch.tcl)"
    {^wire\d+$} "repair_design, long wires (wire*)"
    {^fanout\d+$} "repair_design, fanout (fanout*)"
    {^load_slew\d+$} "repair_design, slew (load_slew*)"
    {^max_cap\d+$} "repair_design, load (max_cap*)"
  }
  clock {
    {^clkbuf_leaf_} "tree leaf buffers (clock_tree_synthesis, clkbuf_leaf_*)"
    {^clkbuf_} "tree buffers (clock_tree_synthesis, clkbuf_*)"
    {^delaybuf_} "tree delay buffers (clock_tree_synthesis, delaybuf_*)"
    {^clone_} "clock gate clones (clock_tree_synthesis, clone_*)"
    {^wire\d+$} "clock wire buffers (clock_tree_synthesis -repair_clock_nets, wire*)"
    {^_\d+__\d+$} "clock inverter clones (repair_clock_inverters)"
    {^clock_split_} "clock net split (flow/clock_leaves.tcl)"
    {^macro_clock_} "macro clock tree (flow/macro_clock.tcl)"
    {^clk_group\d+_delay_} "scan group balance (flow/group_balance.tcl)"
    {^clk_reg_port_delay_} "register port branch (flow/reg_branch.tcl)"
  }
  cts_repair {
    {^wire\d+$} "repair_design, long wires (wire*)"
    {^fanout\d+$} "repair_design, fanout (fanout*)"
    {^load_slew\d+$} "repair_design, slew (load_slew*)"
    {^max_cap\d+$} "repair_design, load (max_cap*)"
    {^rebuffer\d+$} "setup repair, rebuffering (rebuffer*)"
    {^split\d+$} "setup repair, load split (split*)"
  }
  hold {
    {^hold\d+$} "repair_timing -hold (hold*)"
    {^shift_hold_delay_} "shift mode hold delays (flow/eco_shift_endpoints.tcl)"
  }
  eco_clock {
    {^clk_shift\w+_(copy|delay|slow|front)_\d+$} "shift group branches (flow/eco_shift_balance.tcl)"
    {^clk_reg_port_delay_} "register port shift offset (flow/reg_shift_offset.tcl)"
    {^clock_gate_buffer_} "clock gate buffers (flow/eco.tcl)"
    {^port_skew_buffer_} "port register skew (flow/port_skew.tcl)"
    {^macro_pin_buffer_} "SRAM clock pin buffers (flow/macro_pins.tcl)"
  }
  eco {
    {^macro_pin_buffer_} "SRAM pin buffers (flow/macro_pins.tcl)"
    {^wire\d+$} "repair_design, long wires (wire*)"
    {^fanout\d+$} "repair_design, fanout (fanout*)"
    {^load_slew\d+$} "repair_design, slew (load_slew*)"
    {^max_cap\d+$} "repair_design, load (max_cap*)"
    {^rebuffer\d+$} "setup repair, rebuffering (rebuffer*)"
    {^split\d+$} "setup repair, load split (split*)"
  }
}
proc row_name {set name} {
  foreach {pattern text} [dict get $::row_names $set] {
    if {[regexp $pattern $name]} {
      return $text
    }
  }
  regsub {\d.*$} $name {} stem
  return "other ($stem*)"
}

# Class of one cell: {class row}, or {} when no rule takes it
proc classify {name master origin on_clock} {
  set type [lindex [dict get $::master_kind $master] 1]
  if {[regexp {^spare_m\d+_} $name]} {
    return [list spare [expr {[string match sg13g2_tie* $master] ? "ties" : $master}]]
  }
  if {$type eq "CORE_ANTENNACELL"} {
    return [list antenna "$origin, repair_antennas"]
  }
  if {$master in {sg13g2_tiehi sg13g2_tielo}} {
    return [list tie $master]
  }
  if {[string match sg13g2_sdf* $master]} {
    return [list flop_scan [unit_of $name]]
  }
  if {[string match sg13g2_df* $master]} {
    return [list flop_other [unit_of $name]]
  }
  set phase [phase_of $origin]
  set buffer [passthrough $master]
  set delay [string match sg13g2_dlygate* $master]
  switch -- $phase {
    synth {
      return [list logic [unit_of $name]]
    }
    place_gp - place_resize - place_dp {
      if {$buffer} {
        return [list place "$origin: [row_name place $name]"]
      }
    }
    cts {
      if {$on_clock} {
        if {$buffer || [string match sg13g2_slgcp* $master]} {
          return [list clock [row_name clock $name]]
        }
      } elseif {[regexp {^hold\d+$} $name] || $delay} {
        return [list hold "$origin: [row_name hold $name]"]
      } elseif {$buffer} {
        return [list cts_repair [row_name cts_repair $name]]
      }
    }
    eco {
      if {!$on_clock && ([regexp {^(hold\d+|shift_hold_delay_\d+)$} $name] || $delay)} {
        return [list hold "$origin: [row_name hold $name]"]
      }
      if {$on_clock} {
        return [list eco "$origin: clock network, [row_name eco_clock $name]"]
      }
      return [list eco "$origin: [row_name eco $name]"]
    }
  }
  return {}
}

set class_order {logic flop_scan flop_other tie spare place clock cts_repair hold eco antenna}
set class_names {
  logic "Logic by unit"
  flop_scan "Flip-flops, scan (sg13g2_sdf*)"
  flop_other "Flip-flops, other (sg13g2_df*)"
  tie "Tie cells"
  spare "Spare cells"
  place "Placement repair buffers"
  clock "Clock tree (clock tree stage and its hooks)"
  cts_repair "Repair buffers after the tree (flow/post_cts.tcl)"
  hold "Hold buffers and delay cells"
  eco "Timing ECO cells"
  antenna "Antenna diodes"
}

# CSV
if {[catch {file mkdir [file dirname [file normalize $csv_path]]} message]} {
  fail "cannot write $csv_path: $message"
}
set ::csv_part $csv_path.part
if {[catch {open $::csv_part w} ::csv]} {
  unset ::csv_part
  fail "cannot write $csv_path: $::csv"
}
puts $::csv "table,stage,class,row,cells,area_um2,share_pct,detail"
proc csv_field {value} {
  if {[regexp {[",]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}
proc csv {args} {
  puts $::csv [join [lmap value $args {csv_field $value}] ,]
}

# Nets of a block: drivers and loads of each signal net, clock pins, ports
proc scan_nets {block} {
  set ::net_drivers [dict create]
  set ::net_loads [dict create]
  set ::net_ports [dict create]
  set ::clock_nets [dict create]
  set ::inst_outputs [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set drivers {}
    set loads {}
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst
        dict lappend ::inst_outputs $inst $name
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    dict set ::net_drivers $name $drivers
    dict set ::net_loads $name $loads
    dict set ::net_ports $name [llength [$net getBTerms]]
    if {$clock} {
      dict set ::clock_nets $name 1
    }
  }
  # Back through buffers, inverters and delay cells: a net that feeds one that drives the clock
  # network is on it too
  set work [dict keys $::clock_nets]
  while {[llength $work]} {
    set next {}
    foreach name $work {
      foreach driver [dict get $::net_drivers $name] {
        set inst [$block findInst $driver]
        if {![passthrough [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          set input [$iterm getNet]
          if {$input eq "NULL" || [$input isSpecial]} continue
          set input_name [$input getName]
          if {![dict exists $::clock_nets $input_name]} {
            dict set ::clock_nets $input_name 1
            lappend next $input_name
          }
        }
      }
    }
    set work $next
  }
}

proc on_clock {inst_name} {
  if {![dict exists $::inst_outputs $inst_name]} {
    return 0
  }
  foreach net [dict get $::inst_outputs $inst_name] {
    if {[dict exists $::clock_nets $net]} {
      return 1
    }
  }
  return 0
}

proc add {dict_name key count area {master ""} {sizing 0.0}} {
  upvar $dict_name table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 0.0 {} 0.0]
  }
  lassign [dict get $table $key] old_count old_area masters old_sizing
  if {$master ne ""} {
    dict incr masters [string map {sg13g2_ {}} $master]
  }
  dict set table $key [list [expr {$old_count + $count}] [expr {$old_area + $area}] $masters [expr {$old_sizing + $sizing}]]
}

proc master_list {masters {most 4}} {
  set pairs [lsort -integer -decreasing -index 1 [lmap {name count} $masters {list $name $count}]]
  set text [lmap pair [lrange $pairs 0 [expr {$most - 1}]] {format "%s %s" [lindex $pair 0] [commas [lindex $pair 1]]}]
  if {[llength $pairs] > $most} {
    lappend text "[expr {[llength $pairs] - $most}] more"
  }
  return [join $text ", "]
}

proc print_row {indent text count area total {extra ""}} {
  set share [expr {$total > 0 ? 100.0 * $area / $total : 0.0}]
  puts [format "%-80s %8s %12s %6.2f%%  %s" "$indent$text" [commas $count] [format %.1f $area] $share $extra]
}

# Break one database down
proc break_down {block label} {
  set dbu [$block getDbUnitsPerMicron]
  progress "$label: tracing nets and the clock network"
  scan_nets $block
  progress "$label: [dict size $::clock_nets] nets on the clock network; classifying cells"

  set classes [dict create]
  set rows [dict create]
  set fillers [dict create]
  set macros [dict create]
  set origins [dict create]
  set unclassified {}
  set total 0.0
  set count 0
  set signoff_area 0.0
  set placed_area 0.0
  set cell_of [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [kind $master]
    set cell_area [area $master]
    if {$kind eq "filler"} {
      add fillers $master 1 $cell_area
      continue
    }
    if {$kind eq "macro"} {
      add macros $master 1 $cell_area
      continue
    }
    set box [$inst getBBox]
    set box_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    # Sign-off's cell area: instances in rows (class CORE) with a signal pin, by their boxes
    if {$kind eq "cell"} {
      set signoff_area [expr {$signoff_area + $box_area}]
    }
    if {$kind ni {cell nosignal}} {
      lappend unclassified "$name ($master, LEF class [lindex [dict get $::master_kind $master] 1])"
      continue
    }
    set origin [lindex $::labels [dict get $::origin $name]]
    set result [classify $name $master $origin [on_clock $name]]
    if {![llength $result]} {
      lappend unclassified "$name ($master, from $origin, [expr {[on_clock $name] ? "on" : "off"}] the clock network)"
      continue
    }
    lassign $result class row
    dict set cell_of $name $class
    set grown [expr {[dict exists $::sizing $name] ? [dict get $::sizing $name] : 0.0}]
    add classes $class 1 $cell_area "" $grown
    add rows [list $class $row] 1 $cell_area $master $grown
    add origins $origin 1 $cell_area
    set total [expr {$total + $cell_area}]
    incr count
  }
  if {[llength $unclassified]} {
    foreach line [lrange $unclassified 0 9] {
      puts "  unclassified: $line"
    }
    fail "$label: [llength $unclassified] cells fall into no class, such as [lindex $unclassified 0]"
  }

  # Tables
  puts ""
  puts "Standard-cell area by class, $label ([commas $count] cells, [format %.3f $total] um2)"
  puts [format "%-80s %8s %12s %7s  %s" "Class" "Cells" "Area um2" "Share" "Masters (sizing since origin, um2)"]
  foreach class $::class_order {
    if {![dict exists $classes $class]} continue
    lassign [dict get $classes $class] class_count class_area - class_sizing
    set sizing_text [expr {abs($class_sizing) > 0.0001 ? [format "(sizing %+.1f)" $class_sizing] : ""}]
    print_row "" [dict get $::class_names $class] $class_count $class_area $total $sizing_text
    csv class $label $class "" $class_count [format %.4f $class_area] [format %.3f [expr {100.0 * $class_area / $total}]] \
      [format "sizing %+.4f" $class_sizing]
    set members {}
    dict for {key value} $rows {
      if {[lindex $key 0] eq $class} {
        lappend members [list [lindex $key 1] {*}$value]
      }
    }
    foreach member [lsort -real -decreasing -index 2 $members] {
      lassign $member row row_count row_area masters row_sizing
      set detail [master_list $masters]
      if {abs($row_sizing) > 0.0001} {
        append detail [format " (sizing %+.1f)" $row_sizing]
      }
      print_row "  " $row $row_count $row_area $total $detail
      csv row $label $class $row $row_count [format %.4f $row_area] [format %.3f [expr {100.0 * $row_area / $total}]] $detail
    }
  }
  print_row "" "Standard cells, all classes" $count $total $total
  csv total $label cells "" $count [format %.4f $total] 100.000 ""
  set filler_count 0
  set filler_area 0.0
  dict for {master value} $fillers {
    incr filler_count [lindex $value 0]
    set filler_area [expr {$filler_area + [lindex $value 1]}]
  }
  set macro_count 0
  set macro_area 0.0
  dict for {master value} $macros {
    incr macro_count [lindex $value 0]
    set macro_area [expr {$macro_area + [lindex $value 1]}]
  }
  puts [format "%-80s %8s %12s %7s  %s" "Fillers, apart (sg13g2_fill_*, sg13g2_decap_*)" [commas $filler_count] \
    [format %.1f $filler_area] "" [master_list [dict map {master value} $fillers {lindex $value 0}]]]
  puts [format "%-80s %8s %12s" "Macros, apart" [commas $macro_count] [format %.1f $macro_area]]
  csv apart $label fillers "" $filler_count [format %.4f $filler_area] "" [master_list [dict map {master value} $fillers {lindex $value 0}]]
  csv apart $label macros "" $macro_count [format %.4f $macro_area] "" ""

  # Origins
  puts ""
  puts "By the database the cell first appears in, $label"
  foreach origin $::labels {
    if {![dict exists $origins $origin]} continue
    lassign [dict get $origins $origin] origin_count origin_area
    print_row "  " "$origin ([dict get $::phase_names [phase_of $origin]])" $origin_count $origin_area $total
    csv origin $label $origin "" $origin_count [format %.4f $origin_area] [format %.3f [expr {100.0 * $origin_area / $total}]] ""
  }

  # Logic without a unit prefix, by the units that it drives
  attribute_units $block $label $cell_of $total

  # Tie cells
  tie_loads $block $label

  # Cell area as the checks define it
  puts ""
  puts "Cell area, $label"
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    set blocked [expr {$blocked + double([$box getDX]) * [$box getDY]}]
  }
  set core [$block getCoreArea]
  set free [expr {(double([$core dx]) * [$core dy] - $blocked) / $dbu / $dbu}]
  # scripts/check_floorplan.tcl: every instance that is neither a macro nor a filler (dbMaster
  # isFiller), by its box, over the core less the hard placement blockages (macros and their halos)
  set floorplan_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set floorplan_area [expr {$floorplan_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  set utilization [expr {100.0 * $floorplan_area / $free}]
  puts [format "  utilization as scripts/check_floorplan.tcl computes it: cells %.0f um2 over %.0f um2 free of macros and halos: %.1f%%" \
    $floorplan_area $free $utilization]
  csv summary $label utilization "check_floorplan.tcl" "" [format %.4f $floorplan_area] [format %.3f $utilization] [format "free %.4f um2" $free]
  puts [format "  sign-off's definition (class CORE instances with a signal pin, antenna diodes and tie cells included): %.3f um2" $signoff_area]
  puts [format "  classes above: %.3f um2, difference %.3f um2" $total [expr {$total - $signoff_area}]]
  csv summary $label signoff_cell_area "" "" [format %.4f $signoff_area] "" "sign-off's definition"
  if {abs($total - $signoff_area) > 0.001} {
    fail [format "%s: the classes add up to %.3f um2, sign-off's definition gives %.3f um2" $label $total $signoff_area]
  }
  if {abs($total - $floorplan_area) > 0.001} {
    set antenna_area [expr {[dict exists $classes antenna] ? [lindex [dict get $classes antenna] 1] : 0.0}]
    puts [format "  check_floorplan.tcl's cell area differs from the classes by %.3f um2 (antenna diodes %.3f um2)" \
      [expr {$floorplan_area - $total}] $antenna_area]
  }
  if {$label eq [lindex $::labels end] && $::signoff_json ne ""} {
    set channel [open $::signoff_json]
    set text [read $channel]
    close $channel
    if {![regexp {"cell_area_um2":\s*([-0-9.eE+]+)} $text -> reported]} {
      fail "no cell_area_um2 in $::signoff_json"
    }
    puts [format "  sign-off's report (%s): %.3f um2, difference %.3f um2" $::signoff_json $reported [expr {$total - $reported}]]
    csv summary $label signoff_report "" "" [format %.4f $reported] "" $::signoff_json
    if {abs($total - $reported) > 0.01} {
      fail [format "%s: the classes add up to %.3f um2, sign-off reported %.3f um2" $label $total $reported]
    }
  }
}

# Give each cell without a unit prefix the units of the cells it drives, through other such cells and
# through the buffers added after synthesis, up to the first cell with a unit (flip-flops, named
# logic, macros) or a port
proc attribute_units {block label cell_of total} {
  set fixed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[kind $master] eq "filler"} continue
    set class [expr {[dict exists $cell_of $name] ? [dict get $cell_of $name] : ""}]
    if {[kind $master] eq "macro" || $class in {flop_scan flop_other}
        || ($class eq "logic" && [unit_of $name] ne "(no unit prefix)")} {
      dict set fixed $name [unit_of $name]
    }
  }
  # Units reached from each free cell, and each free cell's drivers among free cells
  set reach [dict create]
  set fanin [dict create]
  dict for {net drivers} $::net_drivers {
    set direct {}
    if {[dict get $::net_ports $net]} {
      lappend direct "(ports)"
    }
    set free_loads {}
    foreach load [dict get $::net_loads $net] {
      set load_name [lindex $load 0]
      if {[dict exists $fixed $load_name]} {
        lappend direct [dict get $fixed $load_name]
      } elseif {[dict exists $cell_of $load_name]} {
        lappend free_loads $load_name
      }
    }
    foreach driver $drivers {
      if {[dict exists $fixed $driver] || ![dict exists $cell_of $driver]} continue
      if {![dict exists $reach $driver]} {
        dict set reach $driver {}
      }
      if {[llength $direct]} {
        dict set reach $driver [lsort -unique [concat [dict get $reach $driver] $direct]]
      }
      foreach load $free_loads {
        dict lappend fanin $load $driver
      }
    }
  }
  set work [dict keys $reach]
  while {[llength $work]} {
    set next [dict create]
    foreach name $work {
      if {![dict exists $fanin $name]} continue
      set units [dict get $reach $name]
      foreach driver [dict get $fanin $name] {
        set old [dict get $reach $driver]
        set new [lsort -unique [concat $old $units]]
        if {[llength $new] != [llength $old]} {
          dict set reach $driver $new
          dict set next $driver 1
        }
      }
    }
    set work [dict keys $next]
  }
  set by_unit [dict create]
  set none_area 0.0
  set none_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cell_of $name] || [dict get $cell_of $name] ne "logic" || [unit_of $name] ne "(no unit prefix)"} continue
    set units [expr {[dict exists $reach $name] ? [dict get $reach $name] : {}}]
    if {[llength $units] == 1} {
      set key [lindex $units 0]
    } elseif {[llength $units] == 0} {
      set key "(drives no cell with a unit)"
    } else {
      set key "(several units)"
    }
    add by_unit $key 1 [area [[$inst getMaster] getName]]
    incr none_count
    set none_area [expr {$none_area + [area [[$inst getMaster] getName]]}]
  }
  puts ""
  puts "Logic without a unit prefix ([commas $none_count] cells, [format %.1f $none_area] um2), by the one unit it drives, $label"
  foreach entry [lsort -real -decreasing -index 2 [lmap {key value} $by_unit {list $key {*}$value}]] {
    lassign $entry key unit_count unit_area
    print_row "  " $key $unit_count $unit_area $total
    csv logic_attributed $label logic $key $unit_count [format %.4f $unit_area] [format %.3f [expr {100.0 * $unit_area / $total}]] \
      "no unit prefix; unit of the cells it drives"
  }
}

# Each tie cell's loads, and what they are
proc tie_loads {block label} {
  set histogram [dict create]
  set pins [dict create]
  set per_unit [dict create]
  set per_cell [dict create]
  set ties [dict create]
  set diodes [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set name [$inst getName]
    dict incr ties $master
    # Loads are the input pins and ports on the tie's net; an antenna diode on it is counted apart
    set loads {}
    set ports 0
    if {[dict exists $::inst_outputs $name]} {
      foreach net [dict get $::inst_outputs $name] {
        incr ports [dict get $::net_ports $net]
        foreach load [dict get $::net_loads $net] {
          set load_master [[[$block findInst [lindex $load 0]] getMaster] getName]
          if {[lindex [dict get $::master_kind $load_master] 1] eq "CORE_ANTENNACELL"} {
            dict incr diodes $master
          } else {
            lappend loads $load
          }
        }
      }
    }
    set count [expr {[llength $loads] + $ports}]
    dict incr histogram [list $master $count]
    foreach load $loads {
      lassign $load load_name pin
      set load_master [[[$block findInst $load_name] getMaster] getName]
      regsub {\[\d+\]$} $pin {} pin
      set load_kind [expr {[kind $load_master] eq "macro" ? "SRAM $load_master" : [family $load_master]}]
      if {$load_kind eq "buffer"} {
        regsub {\d.*$} $load_name {} stem
        set load_kind "buffer ($stem*)"
      }
      dict incr pins [list $master "$load_kind $pin"]
      dict incr per_unit [list $master [unit_of $load_name]]
      dict incr per_cell [list $master $load_name]
    }
    if {$ports} {
      dict incr pins [list $master "port"] $ports
      dict incr per_unit [list $master "(ports)"] $ports
    }
  }
  puts ""
  puts "Tie cells, $label"
  dict for {master tie_count} $ties {
    set tie_area [area $master]
    set load_total 0
    set text {}
    foreach key [lsort -integer -index 1 [lmap {key value} $histogram {set key}]] {
      if {[lindex $key 0] ne $master} continue
      set loads [lindex $key 1]
      set number [dict get $histogram $key]
      incr load_total [expr {$loads * $number}]
      lappend text "[commas $number] with $loads load[expr {$loads == 1 ? "" : "s"}]"
      csv tie_loads $label $master "loads $loads" $number [format %.4f [expr {$number * $tie_area}]] "" "ties with this many loads"
    }
    # Fewest ties at the fanout limit of 8: over the block, within each unit, within each load cell
    set block_min [expr {($load_total + 7) / 8}]
    set unit_min 0
    dict for {key value} $per_unit {
      if {[lindex $key 0] eq $master} { incr unit_min [expr {($value + 7) / 8}] }
    }
    set cell_min 0
    dict for {key value} $per_cell {
      if {[lindex $key 0] eq $master} { incr cell_min [expr {($value + 7) / 8}] }
    }
    puts [format "  %s: %s cells of %.4f um2, %.1f um2, %s loads: %s%s" $master [commas $tie_count] $tie_area \
      [expr {$tie_count * $tie_area}] [commas $load_total] [join $text ", "] \
      [expr {[dict get $diodes $master] ? "; antenna diodes on their nets: [dict get $diodes $master]" : ""}]]
    csv tie_diodes $label $master "" [dict get $diodes $master] "" "" "antenna diodes on tie nets, not counted as loads"
    puts [format "    at 8 loads a tie: %s ties over the block, %s within each unit, %s within each load cell (%.1f, %.1f and %.1f um2 fewer)" \
      [commas $block_min] [commas $unit_min] [commas $cell_min] \
      [expr {($tie_count - $block_min) * $tie_area}] [expr {($tie_count - $unit_min) * $tie_area}] [expr {($tie_count - $cell_min) * $tie_area}]]
    csv tie_bound $label $master "block" $block_min [format %.4f [expr {$block_min * $tie_area}]] "" "fewest ties at 8 loads each, shared over the block"
    csv tie_bound $label $master "unit" $unit_min [format %.4f [expr {$unit_min * $tie_area}]] "" "fewest ties at 8 loads each, shared within a unit"
    csv tie_bound $label $master "load cell" $cell_min [format %.4f [expr {$cell_min * $tie_area}]] "" "fewest ties at 8 loads each, shared within one load cell"
    set entries {}
    dict for {key value} $pins {
      if {[lindex $key 0] eq $master} { lappend entries [list [lindex $key 1] $value] }
    }
    foreach entry [lsort -integer -decreasing -index 1 $entries] {
      lassign $entry pin number
      puts [format "    %-56s %6s loads" $pin [commas $number]]
      csv tie_pins $label $master $pin $number "" "" "loads"
    }
  }
}

# Walk the databases in flow order. An error that no check above foresaw still ends in a FAIL line.
if {[catch {
  # Walk the databases in flow order
  set ::origin [dict create]
  set ::sizing [dict create]
  set previous {}
  set previous_label ""
  set previous_total 0.0
  set steps {}
  set index 0
  foreach path $stages label $labels {
    progress "reading $label ($path)"
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || $message eq "NULL" || $message eq ""} {
      fail "cannot read database $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || $chip eq ""} {
      fail "no chip in database $path"
    }
    set block [$chip getBlock]
    if {$block eq "NULL" || $block eq ""} {
      fail "no block in database $path"
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        master_facts $master $dbu
      }
    }

    # Cells of this database, fillers and macros left out
    set current [dict create]
    set total 0.0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[kind $master] in {filler macro}} continue
      dict set current [$inst getName] $master
      set total [expr {$total + [area $master]}]
    }

    # Compare with the database before
    set added 0
    set added_area 0.0
    set removed 0
    set removed_area 0.0
    set resized [dict create sizing {0 0 0 0.0 0.0} scan {0 0 0 0.0 0.0} other {0 0 0 0.0 0.0}]
    set new_origin [dict create]
    dict for {name master} $current {
      if {[dict exists $previous $name]} {
        set old [dict get $previous $name]
        if {$old eq $master} {
          dict set new_origin $name [dict get $::origin $name]
          continue
        }
        set change [change_kind $old $master]
        lassign [dict get $resized $change] number up down before after
        set delta [expr {[area $master] - [area $old]}]
        dict set resized $change [list [incr number] [expr {$up + ($delta > 0)}] [expr {$down + ($delta < 0)}] \
          [expr {$before + [area $old]}] [expr {$after + [area $master]}]]
        if {$change ne "other"} {
          dict set new_origin $name [dict get $::origin $name]
          if {$change eq "sizing"} {
            dict set ::sizing $name [expr {([dict exists $::sizing $name] ? [dict get $::sizing $name] : 0.0) + $delta}]
          }
          continue
        }
        # A name reused by a cell of another kind: the old one left, a new one came
        incr removed
        set removed_area [expr {$removed_area + [area $old]}]
        dict unset ::sizing $name
      } elseif {[dict exists $::sizing $name]} {
        dict unset ::sizing $name
      }
      dict set new_origin $name $index
      incr added
      set added_area [expr {$added_area + [area $master]}]
    }
    if {$previous_label ne ""} {
      dict for {name master} $previous {
        if {![dict exists $current $name]} {
          incr removed
          set removed_area [expr {$removed_area + [area $master]}]
          dict unset ::sizing $name
        }
      }
      set resize_delta 0.0
      foreach change {sizing scan other} {
        lassign [dict get $resized $change] number up down before after
        if {$change ne "other"} {
          set resize_delta [expr {$resize_delta + $after - $before}]
        }
      }
      # The areas must add up from one database to the next
      set expected [expr {$previous_total + $added_area - $removed_area + $resize_delta}]
      if {abs($expected - $total) > 0.01} {
        fail [format "%s: %.3f um2 of cells, but %.3f um2 before, %.3f added, %.3f removed and %.3f resized give %.3f" \
          $label $total $previous_total $added_area $removed_area $resize_delta $expected]
      }
      lappend steps [list "$previous_label -> $label" $added $added_area $removed $removed_area $resized $total]
      lassign [dict get $resized sizing] sized
      lassign [dict get $resized scan] scanned
      lassign [dict get $resized other] reused
      progress [format "%s: %s cells, %.1f um2; %s new, %s gone, %s resized, %s scan replaced%s" $label \
        [commas [dict size $current]] $total [commas $added] [commas $removed] [commas $sized] [commas $scanned] \
        [expr {$reused ? ", $reused names reused by another kind of cell" : ""}]]
    } else {
      progress [format "%s: %s cells, %.1f um2" $label [commas [dict size $current]] $total]
    }
    set ::origin $new_origin

    if {$label in $report_labels} {
      break_down $block $label
    }
    odb::dbDatabase_destroy $db
    set previous $current
    set previous_label $label
    set previous_total $total
    incr index
  }

  # Steps
  puts ""
  puts "Cells added, removed and resized at each step (fillers and macros left out; area in um2)"
  puts [format "%-46s %7s %11s %7s %11s %7s %10s %7s %10s %12s" "Step" "Added" "area" "Gone" "area" \
    "Sized" "change" "Scan" "change" "Total after"]
  foreach step $steps {
    lassign $step name added added_area removed removed_area resized total
    lassign [dict get $resized sizing] sized up down before after
    lassign [dict get $resized scan] scanned - - scan_before scan_after
    puts [format "%-46s %7s %11.1f %7s %11.1f %7s %+10.1f %7s %+10.1f %12.1f" $name [commas $added] $added_area \
      [commas $removed] $removed_area [commas $sized] [expr {$after - $before}] [commas $scanned] \
      [expr {$scan_after - $scan_before}] $total]
    csv step $name added "" $added [format %.4f $added_area] "" ""
    csv step $name removed "" $removed [format %.4f $removed_area] "" ""
    csv step $name sizing "" $sized [format %.4f [expr {$after - $before}]] "" \
      [format "%d up, %d down, %.4f um2 before, %.4f um2 after" $up $down $before $after]
    csv step $name scan_replacement "" $scanned [format %.4f [expr {$scan_after - $scan_before}]] "" ""
    lassign [dict get $resized other] reused - - reused_before reused_after
    csv step $name name_reused "" $reused "" "" \
      [format "names taken by another kind of cell, counted as gone and added (%.4f um2 gone, %.4f um2 added)" $reused_before $reused_after]
    csv step $name total "" "" [format %.4f $total] "" ""
  }
} message]} {
  fail "stopped: $message"
}
close $::csv
file rename -force $::csv_part $csv_path
unset ::csv_part
progress "wrote $csv_path"
puts "AREA BREAKDOWN PASS: every cell of [join $report_labels {, }] in one class, classes add up to the cell area"
exit 0
