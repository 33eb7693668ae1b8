# Clock net reach and macro column crossings

set ::started [clock milliseconds]

proc fail {message} {
  puts "CLOCK REACH FAIL: $message"
  flush stdout
  if {[info exists ::csv_part]} {
    catch {close $::csv}
    file delete -force $::csv_part
  }
  exit 1
}

proc progress {message} {
  puts [format "clock_reach: %s (%.1f s)" $message [expr {([clock milliseconds] - $::started) / 1000.0}]]
  flush stdout
}

proc plain {name} {
  string map {\\ {}} $name
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Return the centre of a pin in database units
proc pin_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clock_ports {core_clk reg_clk scan_clk}
set far_um 500.0
set bins {200.0 500.0 800.0}
set bin_labels {"0-200 um" "200-500 um" "500-800 um" "800+ um"}
set worst_count 10

# Match the scan clock unit's gates and the parts of the tree as the clock breakdown and the clock
# tree picture do
set group_mux {^u_scan_clock\.(gen_group\[\d\]\.u_select|u_reg_select)\.u_cell$}
set merge_gate {^u_scan_clock\.(gen_group\[\d\]\.u_merge|u_reg_merge)\.u_cell$}
set clock_gate {^sg13g2_s?lgcp}
set part_rules {
  macro_clock_ "macro clock tree"
  u_scan_clock. "scan clock unit"
  clk_shift "shift balance stages"
  clk_group "balance and delay buffers"
  clk_reg_port_delay_ "balance and delay buffers"
  delaybuf_ "balance and delay buffers"
  clock_split_ "split buffers"
  clkbuf_leaf_ "leaf buffers"
  clkbuf_ "tree buffers"
}
set part_order {"clock ports" "macro clock tree" "scan clock unit" "shift balance stages" "balance and delay buffers"
  "split buffers" "tree buffers" "clock gates" "leaf buffers" "other"}

# Find the nets that a clock on this net reaches through one cell, and count its clock pins
proc expand {net} {
  set next_nets {}
  set pin_count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set mterm [$iterm getMTerm]
    set inst_name [plain [$inst getName]]

    # Find the outputs that carry the clock on
    set output ""
    if {[regexp $::clock_gate [$master getName]]} {
      if {[$mterm getSigType] eq "CLOCK"} {
        set output GCLK
      }
    } elseif {[regexp $::group_mux $inst_name] || [regexp $::merge_gate $inst_name]} {
      set output *
    } elseif {[string match u_scan_clock.* $inst_name] && [$mterm getSigType] eq "CLOCK"} {
      # Count the scan clock unit's divider flops as registers, and go on through their outputs,
      # which start the shift clocks
      set output *
      incr pin_count
      dict incr ::sink_kinds register
    } elseif {[$master getType] eq "CORE"} {
      # Take a cell with one input and one output as a buffer, inverter or delay cell. In this
      # library these are the cells that the breakdown finds through Liberty, and no Liberty is read.
      set inputs 0
      set outputs 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        if {[$pin getIoType] eq "OUTPUT"} { incr outputs } else { incr inputs }
      }
      if {$inputs == 1 && $outputs == 1} {
        set output *
      }
    }

    # Follow the outputs, or record the pin as a sink
    if {$output ne ""} {
      dict set ::pass_cells $inst [$master getName]
      set driven 0
      foreach other [$inst getITerms] {
        if {[$other getIoType] ne "OUTPUT" || ![string match $output [[$other getMTerm] getName]]} continue
        if {[set next [$other getNet]] ne "NULL"} {
          lappend next_nets $next
          incr driven
        }
      }
      if {!$driven} {
        incr ::dummy_loads
      }
    } elseif {[$mterm getSigType] eq "CLOCK"} {
      incr pin_count
      dict incr ::sink_kinds [expr {[$master isBlock] ? "macro" : "register"}]
    } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
      dict lappend ::data_pins $net "$inst_name/[$mterm getName]"
    }
  }
  dict set ::children $net [lsort -unique $next_nets]
  dict set ::clock_pins $net $pin_count
}

# Tell whether a net leads to a clock pin
proc reaches_clock_pin {net} {
  if {[dict exists $::live $net]} {
    return [dict get $::live $net]
  }
  dict set ::live $net 0
  set found [expr {[dict get $::clock_pins $net] > 0}]
  foreach next [dict get $::children $net] {
    if {[reaches_clock_pin $next]} {
      set found 1
    }
  }
  dict set ::live $net $found
  return $found
}

# Name the part of the tree by its driver
proc part_of {driver master} {
  foreach {prefix part} $::part_rules {
    if {[string match $prefix* $driver]} {
      return $part
    }
  }
  if {[regexp $::clock_gate $master]} {
    return "clock gates"
  }
  return other
}

try {
  # Check the inputs
  if {![info exists ::env(CHECK_ODB)] || [string trim $::env(CHECK_ODB)] eq ""} {
    fail "set CHECK_ODB to the final database"
  }
  set database [string trim $::env(CHECK_ODB)]
  if {![file exists $database]} {
    fail "missing database $database"
  }
  if {![file readable $database] || [file size $database] == 0} {
    fail "unreadable or empty database $database"
  }
  set csv_path ""
  if {[info exists ::env(REACH_OUT)] && [string trim $::env(REACH_OUT)] ne ""} {
    set csv_path [file normalize [string trim $::env(REACH_OUT)]]
    if {![file isdirectory [file dirname $csv_path]] || ![file writable [file dirname $csv_path]]} {
      fail "cannot write into [file dirname $csv_path]"
    }
  }

  # Read the database
  if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    fail "$database holds no block"
  }
  set dbu [$block getDbUnitsPerMicron]
  progress "read [$block getName] from $database"

  # Group the macros into columns by overlapping x ranges
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro [plain [$inst getName]] is not placed"
      }
      set box [$inst getBBox]
      lappend macros [list [plain [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $macros]} {
    fail "no macro in $database, so there is no macro column to check"
  }
  set columns {}
  foreach macro [lsort -integer -index 1 $macros] {
    lassign $macro name x0 y0 x1 y1
    if {[llength $columns] && $x0 < [lindex $columns end 1]} {
      lassign [lindex $columns end] left_edge right_edge bottom top
      lset columns end [list [expr {min($left_edge, $x0)}] [expr {max($right_edge, $x1)}] \
        [expr {min($bottom, $y0)}] [expr {max($top, $y1)}]]
    } else {
      lappend columns [list $x0 $x1 $y0 $y1]
    }
  }
  set column_names {}
  foreach column $columns {
    lassign $column x0 x1
    lappend column_names [format "x %.1f-%.1f um" [um $x0] [um $x1]]
  }
  progress "[llength $macros] macros in [llength $columns] columns: [join $column_names {, }]"

  # Trace forward from the clock ports
  set children [dict create]
  set clock_pins [dict create]
  set sink_kinds [dict create register 0 macro 0]
  set data_pins [dict create]
  set pass_cells [dict create]
  set dummy_loads 0
  set roots [dict create]
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "no clock port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fail "clock port $port drives no net"
    }
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      dict lappend roots $net $port
      if {![dict exists $children $net]} {
        expand $net
      }
      foreach next [dict get $children $net] {
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }

  # Keep the nets on a path to a clock pin
  set live [dict create]
  set clock_nets {}
  set dead_nets {}
  foreach net [dict keys $children] {
    if {[reaches_clock_pin $net]} {
      lappend clock_nets $net
    } else {
      lappend dead_nets [plain [$net getName]]
    }
  }
  if {![llength $clock_nets]} {
    fail "no clock net found from [join $clock_ports {, }]"
  }
  set pass_masters [dict create]
  foreach master [dict values $pass_cells] {
    dict incr pass_masters $master
  }
  set passed [lmap {master count} [lsort -stride 2 -index 0 $pass_masters] {
    string cat [string map {sg13g2_ {}} $master] " " $count
  }]
  progress "traced [llength $clock_nets] clock nets to [dict get $sink_kinds register] register and [dict get $sink_kinds macro] macro clock pins"
  puts "  cells passed: [join $passed {, }]"
  puts "  dummy loads without an output net: $dummy_loads"
  set data_count 0
  set data_examples {}
  dict for {net pins} $data_pins {
    incr data_count [llength $pins]
    lappend data_examples {*}$pins
  }
  puts "  data pins on the traced nets: $data_count[expr {$data_count ? " ([join [lrange [lsort $data_examples] 0 3] {, }])" : ""}]"
  puts "  nets left out because they reach no clock pin: [llength $dead_nets][expr {[llength $dead_nets] ? " ([join [lrange [lsort $dead_nets] 0 3] {, }])" : ""}]"

  # Compare with the nets that the database marks as clock nets
  set marked 0
  set marked_traced 0
  set traced [dict create]
  foreach net $clock_nets {
    dict set traced $net 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr marked
      if {[dict exists $traced $net]} {
        incr marked_traced
      }
    }
  }
  puts "  nets marked CLOCK in the database: $marked, of which $marked_traced are traced; [expr {[llength $clock_nets] - $marked_traced}] traced nets are not marked"

  # Measure each net: driver, loads, farthest load and wire over the macros
  set rows {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_nets] {
    set net_name [plain [$net getName]]
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "[plain [$inst getName]] on clock net $net_name is not placed"
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [list "[plain [$inst getName]]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] [plain [$inst getName]] [pin_centre $iterm]]
      } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads [list "[plain [$inst getName]]/[[$iterm getMTerm] getName]" [pin_centre $iterm]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {![llength [$bterm getBPins]]} {
        fail "port [$bterm getName] of clock net $net_name has no pin shape"
      }
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list [$bterm getName] port [$bterm getName] [pin_centre $bterm]]
      } else {
        lappend loads [list [$bterm getName] [pin_centre $bterm]]
      }
    }
    if {[llength $drivers] != 1} {
      fail "clock net $net_name has [llength $drivers] drivers"
    }
    if {![llength $loads]} {
      fail "clock net $net_name has no load"
    }
    lassign [lindex $drivers 0] driver_pin master driver_name driver_centre
    lassign $driver_centre driver_x driver_y
    set part [expr {$master eq "port" ? "clock ports" : [part_of $driver_name $master]}]

    # Find the farthest load, Manhattan from pin centre to pin centre
    set farthest 0
    set farthest_pin ""
    set distances {}
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach load $loads {
      lassign $load pin centre
      lassign $centre x y
      lappend xs $x
      lappend ys $y
      set distance [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      lappend distances $distance
      if {$distance > $farthest || $farthest_pin eq ""} {
        set farthest $distance
        set farthest_pin $pin
      }
    }
    set pin_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

    # Add up the routed segments over each macro
    set over [dict create]
    set segments 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} continue
          incr segments
          foreach macro $macros {
            lassign $macro macro_name x0 y0 x1 y1
            set width [expr {min([$shape xMax], $x1) - max([$shape xMin], $x0)}]
            set height [expr {min([$shape yMax], $y1) - max([$shape yMin], $y0)}]
            if {$width > 0 && $height > 0} {
              dict incr over $macro_name [expr {max($width, $height)}]
            }
          }
        }
      }
    }

    # Take the pins' bounding box as the route of a net without routed segments
    set routed [expr {$segments > 0}]
    if {!$routed} {
      lassign $pin_box px0 py0 px1 py1
      foreach macro $macros {
        lassign $macro macro_name x0 y0 x1 y1
        if {$px0 < $x1 && $px1 > $x0 && $py0 < $y1 && $py1 > $y0} {
          dict set over $macro_name 0
        }
      }
    }

    # A route reaches a macro's own clock pins a fraction of a micron inside its box, so up to a
    # micron over a macro is not counted as passing over it.
    set edge_tolerance [expr {1.0 * $dbu}]
    set over_macros {}
    set over_length 0
    dict for {macro_name length} $over {
      if {!$routed || $length > $edge_tolerance} {
        lappend over_macros $macro_name
        set over_length [expr {$over_length + $length}]
      }
    }

    # Find the columns with pins on both sides
    set sides {}
    foreach column $columns column_name $column_names {
      lassign $column x0 x1
      if {[lindex $pin_box 0] < $x0 && [lindex $pin_box 2] > $x1} {
        lappend sides $column_name
      }
    }
    lappend rows [dict create net $net_name roots [dict get $roots $net] part $part driver $driver_pin master $master \
      loads [llength $loads] farthest $farthest farthest_pin $farthest_pin distances $distances routed $routed \
      over_um [um $over_length] over_macros $over_macros sides $sides]
  }
  progress "measured [llength $rows] clock nets"

  # Count the nets by their farthest load and the loads by distance
  set far_nets [lsearch -all -inline -not [lmap row $rows {expr {[dict get $row farthest] > $far_um ? $row : ""}}] {}]
  set net_counts {0 0 0 0}
  set load_counts {0 0 0 0}
  foreach row $rows {
    set bin 0
    while {$bin < 3 && [dict get $row farthest] > [lindex $bins $bin]} {
      incr bin
    }
    lset net_counts $bin [expr {[lindex $net_counts $bin] + 1}]
    foreach distance [dict get $row distances] {
      set bin 0
      while {$bin < 3 && $distance > [lindex $bins $bin]} {
        incr bin
      }
      lset load_counts $bin [expr {[lindex $load_counts $bin] + 1}]
    }
  }
  puts ""
  puts "Reach of the clock nets (Manhattan, driver pin centre to load pin centre)"
  puts [format "  %-14s %8s %8s" "Distance" "Nets" "Loads"]
  foreach label $bin_labels nets $net_counts count $load_counts {
    puts [format "  %-14s %8d %8d" $label $nets $count]
  }
  puts "  Nets are counted by their farthest load. A bin's upper bound belongs to it."
  puts [format "  %d of %d clock nets have a load more than %.0f um from the driver" [llength $far_nets] [llength $rows] $far_um]

  # Count the long nets by part of the tree
  puts ""
  puts [format "  %-28s %6s %12s" "Part (driver)" "Nets" [format "Over %.0f um" $far_um]]
  foreach part $part_order {
    set all [llength [lsearch -all -exact [lmap row $rows {dict get $row part}] $part]]
    set far [llength [lsearch -all -exact [lmap row $far_nets {dict get $row part}] $part]]
    if {$all} {
      puts [format "  %-28s %6d %12d" $part $all $far]
    }
  }

  # List the worst nets by the farthest load
  puts ""
  puts "Worst $worst_count clock nets by the farthest load"
  puts [format "  %8s %5s %-8s  %s" "Far (um)" Loads Master "Net: driver to farthest load"]
  foreach row [lrange [lsort -real -decreasing -index 1 [lmap row $rows {list $row [dict get $row farthest]}]] 0 [expr {$worst_count - 1}]] {
    set row [lindex $row 0]
    puts [format "  %8.1f %5d %-8s  %s: %s to %s" [dict get $row farthest] [dict get $row loads] \
      [string map {sg13g2_ {}} [dict get $row master]] [dict get $row net] [dict get $row driver] [dict get $row farthest_pin]]
  }

  # Count and list the macro column crossings
  set over_count 0
  set crossing {}
  foreach row $rows {
    if {[llength [dict get $row over_macros]]} {
      incr over_count
    }
    if {[llength [dict get $row over_macros]] || [llength [dict get $row sides]]} {
      lappend crossing [list $row [dict get $row over_um] [dict get $row farthest]]
    }
  }
  set unrouted [llength [lsearch -all -exact [lmap row $rows {dict get $row routed}] 0]]
  puts ""
  puts "Clock nets crossing a macro column"
  puts "  routed over a macro's box for more than 1 um: $over_count"
  foreach column_name $column_names {
    set spanning [llength [lsearch -all -exact [concat {*}[lmap row $rows {dict get $row sides}]] $column_name]]
    puts "  pins on both sides of the column at $column_name: $spanning"
  }
  puts "  either: [llength $crossing]"
  puts "  nets without routed segments, judged by their pins' box: $unrouted"
  if {[llength $crossing]} {
    puts ""
    puts "Worst $worst_count crossing nets by the routed length over macros, then by the farthest load"
    puts [format "  %9s %8s %5s  %s" "Over (um)" "Far (um)" Loads "Net: driver, macros under the route or columns spanned"]
    set crossing [lsort -real -decreasing -index 2 $crossing]
    foreach item [lrange [lsort -real -decreasing -index 1 $crossing] 0 [expr {$worst_count - 1}]] {
      set row [lindex $item 0]
      puts [format "  %9.1f %8.1f %5d  %s: %s, %s" [dict get $row over_um] [dict get $row farthest] [dict get $row loads] \
        [dict get $row net] [dict get $row driver] [join [concat [dict get $row over_macros] [lmap name [dict get $row sides] {string cat "column at " $name}]] ", "]]
    }
  }

  # Write the table
  if {$csv_path ne ""} {
    set ::csv_part $csv_path.part
    set ::csv [open $::csv_part w]
    puts $::csv "net,roots,part,driver,master,loads,farthest_um,farthest_load,routed,over_macros_um,macros_under,columns_spanned"
    foreach row $rows {
      puts $::csv [join [list [dict get $row net] [join [dict get $row roots] " "] [dict get $row part] [dict get $row driver] \
        [dict get $row master] [dict get $row loads] [format %.3f [dict get $row farthest]] [dict get $row farthest_pin] \
        [dict get $row routed] [format %.3f [dict get $row over_um]] [join [dict get $row over_macros] " "] \
        [join [dict get $row sides] " "]] ,]
    }
    close $::csv
    file rename -force $::csv_part $csv_path
    unset ::csv_part
    progress "wrote $csv_path"
  }

  puts ""
  puts "CLOCK REACH: [llength $rows] nets, [llength $far_nets] with loads over [format %.0f $far_um] um, [llength $crossing] crossing macro columns"
} on error {message} {
  fail "stopped on an error: $message"
}
