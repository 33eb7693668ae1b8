# Parasitic estimates against extraction

# Run the stages in the order routed, place, grt and join. The routed stage picks the nets from
# sign-off's reports, and the join reads every stage's table.
set stage $::env(CORRELATE_STAGE)
set out $::env(CORRELATE_OUT)
file mkdir $out
if {$stage ni {routed place grt join}} {
  utl::error FLW 965 "Unknown stage $stage."
}

# Take the estimate's capacitance per micron, in fF, from the platform's setRC.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set file [open $platform/setRC.tcl]
set rc_text [read $file]
close $file
set layer_cap [dict create]
foreach {match layer cap} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)} $rc_text] {
  dict set layer_cap $layer [expr {$cap * 1000}]
}
if {![regexp -line {^set_wire_rc -signal -resistance \S+ -capacitance (\S+)} $rc_text -> signal_cap]
    || [dict size $layer_cap] < 5} {
  utl::error FLW 960 "Could not read the capacitance per micron from $platform/setRC.tcl."
}
set signal_cap [expr {$signal_cap * 1000}]

if {$stage ne "join"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_db $::env(CORRELATE_ODB)
  read_sdc $::env(CORRELATE_SDC)
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}

# Collect the nets of the misses on the routed layout, which holds every reported pin
if {$stage eq "routed"} {
  set pins {}
  foreach name {max_slew.rpt max_capacitance.rpt} {
    set file [open $::env(CORRELATE_REPORTS)/$name]
    foreach line [split [read $file] \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
        dict lappend pins $pin [expr {$name eq "max_slew.rpt" ? "slew" : "load"}]
      }
    }
    close $file
  }
  if {![dict size $pins]} {
    utl::error FLW 961 "No misses read from $::env(CORRELATE_REPORTS)."
  }
  set nets [dict create]
  dict for {pin misses} $pins {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      utl::error FLW 962 "Pin $pin is not in $::env(CORRELATE_ODB)."
    }
    dict lappend nets [get_full_name [get_nets -of_objects $found]] {*}$misses
  }
  set file [open $out/nets.tsv w]
  dict for {net misses} $nets {
    dict set nets $net [join [lsort -unique $misses] ,]
    puts $file "$net\t[dict get $nets $net]"
  }
  close $file
  puts "Found [dict size $nets] nets for [dict size $pins] pins."
} else {
  set nets [dict create]
  set file [open $out/nets.tsv]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] net misses
    dict set nets $net $misses
  }
  close $file
}
puts "Correlating [dict size $nets] nets at the $stage stage."

# Read pin and wire capacitance from report_net, in fF
proc net_caps {net} {
  set file_name $::env(CORRELATE_OUT)/report_net.txt
  report_net -digits 5 $net > $file_name
  set file [open $file_name]
  set text [read $file]
  close $file
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin]
      || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    utl::error FLW 963 "Could not read the capacitance of $net."
  }
  return [list [expr {$pin * 1000}] [expr {$wire * 1000}]]
}

# Take the wire length of each routed layer from the net's wire
proc layer_lengths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return $lengths
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set last {}
    }
  }
}

# Pin bounding box and the wire's bounding box, in um
proc pin_box {db_net} {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc wire_box {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc microns {values} {
  return [lmap value $values {format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]}]
}

# Read a stage's table, keyed by net
proc read_table {path} {
  set table [dict create]
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set header [split [lindex $lines 0] \t]
  foreach line [lrange $lines 1 end] {
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    dict set table [dict get $row net] $row
  }
  return $table
}

# Estimate at placement or global route, or read the extraction of the routed layout
switch $stage {
  place {
    estimate_parasitics -placement
  }
  grt {
    if {![grt::have_routes]} {
      utl::error FLW 964 "$::env(CORRELATE_ODB) holds no global routes."
    }
    estimate_parasitics -global_routing
    report_wire_length -net [dict keys $nets] -global_route -file $out/grt_wire_length.csv
  }
  routed {
    read_spef $::env(CORRELATE_SPEF)
  }
}

# Join the stages and compare
if {$stage eq "join"} {
  # The factor in the capacitance unit of sign-off's slow SPEF (1.12)
  set scale $::env(CORRELATE_CAP_SCALE)
  set place [read_table $out/place.tsv]
  set grt [read_table $out/grt.tsv]
  set routed [read_table $out/routed.tsv]
  set file [open $out/correlation.tsv w]
  puts $file [join {net misses driver cell pins hpwl_um steiner_um grt_um routed_um routed_over_steiner
    place_total_fF grt_total_fF signoff_total_fF extracted_wire_fF setrc_wire_fF extracted_over_setrc
    routed_layers pin_box_um wire_box_um detour} \t]
  set sums [dict create nets 0 detoured 0 load_nets 0 place_over 0 grt_over 0 signoff_over 0]
  foreach key {steiner grt routed extracted predicted place_wire grt_wire place_load grt_load signoff_load} {
    dict set sums $key 0.0
  }
  set detours {}
  set places [dict create]
  set layers {Metal2 Metal3 Metal4 Metal5}
  set layer_sums [dict create Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0]
  set matrix [lrepeat 4 [lrepeat 4 0.0]]
  set vector [lrepeat 4 0.0]
  dict for {net row} $routed {
    foreach stage_table [list $place $grt] {
      if {![dict exists $stage_table $net]} {
        utl::error FLW 968 "Net $net is missing from an earlier stage's table."
      }
    }
    set place_row [dict get $place $net]
    set grt_row [dict get $grt $net]
    set steiner [dict get $place_row length_um]
    set routed_length [dict get $row length_um]
    set extracted [expr {[dict get $row wire_fF] / $scale}]
    set predicted 0.0
    set per_layer [dict create]
    foreach item [split [dict get $row layers] ,] {
      lassign [split $item :] layer length
      dict set per_layer $layer $length
      if {![dict exists $layer_cap $layer]} {
        utl::error FLW 969 "No capacitance per micron for $layer."
      }
      set predicted [expr {$predicted + $length * [dict get $layer_cap $layer]}]
    }
    set over [expr {$steiner > 0 ? $routed_length / $steiner : 0}]
    set ratio [expr {$predicted > 0 ? $extracted / $predicted : 0}]
    puts $file [join [list $net [dict get $row misses] [dict get $row driver] [dict get $row cell] [dict get $row pins] \
      [dict get $row hpwl_um] [format %.1f $steiner] [dict get $grt_row length_um] [format %.1f $routed_length] \
      [format %.2f $over] \
      [format %.1f [expr {[dict get $place_row pin_fF] + [dict get $place_row wire_fF]}]] \
      [format %.1f [expr {[dict get $grt_row pin_fF] + [dict get $grt_row wire_fF]}]] \
      [format %.1f [expr {[dict get $row pin_fF] + [dict get $row wire_fF]}]] \
      [format %.1f $extracted] [format %.1f $predicted] [format %.2f $ratio] \
      [dict get $row layers] [dict get $row pin_box_um] [dict get $row wire_box_um] [dict get $row detour]] \t]
    dict incr sums nets
    foreach {key value} [list steiner $steiner grt [dict get $grt_row length_um] routed $routed_length \
        extracted $extracted predicted $predicted place_wire [dict get $place_row wire_fF] \
        grt_wire [dict get $grt_row wire_fF]] {
      dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
    # Count the totals above 300 fF, and add up those of the load misses
    set totals [list [expr {[dict get $place_row pin_fF] + [dict get $place_row wire_fF]}] \
      [expr {[dict get $grt_row pin_fF] + [dict get $grt_row wire_fF]}] [expr {[dict get $row pin_fF] + [dict get $row wire_fF]}]]
    foreach key {place grt signoff} total $totals {
      if {$total > 300.0} {
        dict incr sums ${key}_over
      }
      if {[string match *load* [dict get $row misses]]} {
        dict set sums ${key}_load [expr {[dict get $sums ${key}_load] + $total}]
      }
    }
    if {[string match *load* [dict get $row misses]]} {
      dict incr sums load_nets
    }
    if {$over >= 2.0} {
      dict incr sums detoured
      dict incr places [dict get $row detour]
    }

    # Accumulate the normal equations of extracted capacitance against each layer's length
    set lengths [lmap layer $layers {expr {[dict exists $per_layer $layer] ? [dict get $per_layer $layer] : 0.0}}]
    for {set i 0} {$i < 4} {incr i} {
      lset vector $i [expr {[lindex $vector $i] + [lindex $lengths $i] * $extracted}]
      for {set j 0} {$j < 4} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $lengths $i] * [lindex $lengths $j]}]
      }
      dict set layer_sums [lindex $layers $i] [expr {[dict get $layer_sums [lindex $layers $i]] + [lindex $lengths $i]}]
    }
    lappend detours [list $net $over $steiner $routed_length [dict get $row pin_box_um] [dict get $row wire_box_um]]
  }
  close $file

  # Summarize
  set file [open $out/correlation_summary.txt w]
  puts $file [format "Nets: %d" [dict get $sums nets]]
  puts $file [format "Length, sum over the nets: Steiner %.0f um, global route %.0f um, routed %.0f um (routed/Steiner %.2f, routed/global route %.2f)" \
    [dict get $sums steiner] [dict get $sums grt] [dict get $sums routed] \
    [expr {[dict get $sums routed] / [dict get $sums steiner]}] [expr {[dict get $sums routed] / [dict get $sums grt]}]]
  puts $file [format "Wire capacitance, sum: placement %.0f fF, global route %.0f fF, extracted nominal %.0f fF, setRC on the routed layers %.0f fF (extracted/setRC %.2f)" \
    [dict get $sums place_wire] [dict get $sums grt_wire] [dict get $sums extracted] [dict get $sums predicted] \
    [expr {[dict get $sums extracted] / [dict get $sums predicted]}]]
  set load_nets [dict get $sums load_nets]
  puts $file [format "Mean total capacitance of the %d nets with a load miss: placement %.0f fF, global route %.0f fF, sign-off %.0f fF" \
    $load_nets {*}[lmap key {place grt signoff} {expr {[dict get $sums ${key}_load] / $load_nets}}]]
  puts $file [format "Nets above 300 fF in total: placement %d, global route %d, sign-off %d" \
    [dict get $sums place_over] [dict get $sums grt_over] [dict get $sums signoff_over]]
  puts $file [format "Extracted nominal capacitance per routed micron: %.4f fF/um, the placement estimate's %.4f fF/um" \
    [expr {[dict get $sums extracted] / [dict get $sums routed]}] $signal_cap]
  puts $file [format "Nets routed at least twice their Steiner length: %d (%s)" [dict get $sums detoured] \
    [join [lmap {place count} [lsort -stride 2 -index 1 -integer -decreasing $places] {format "%s %d" $place $count}] ", "]]

  # Fit each layer's extracted capacitance per micron by least squares (Gaussian elimination)
  for {set i 0} {$i < 4} {incr i} {
    for {set k [expr {$i + 1}]} {$k < 4} {incr k} {
      set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
      for {set j $i} {$j < 4} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
      lset vector $k [expr {[lindex $vector $k] - $factor * [lindex $vector $i]}]
    }
  }
  set fit [lrepeat 4 0.0]
  for {set i 3} {$i >= 0} {incr i -1} {
    set sum [lindex $vector $i]
    for {set j [expr {$i + 1}]} {$j < 4} {incr j} {
      set sum [expr {$sum - [lindex $matrix $i $j] * [lindex $fit $j]}]
    }
    lset fit $i [expr {$sum / [lindex $matrix $i $i]}]
  }
  puts $file "Layer, routed length over the nets (share), extracted nominal fF/um (least squares), setRC fF/um:"
  foreach layer $layers value $fit {
    puts $file [format "  %s %.0f um (%.1f%%) %.4f %.4f" $layer [dict get $layer_sums $layer] \
      [expr {100.0 * [dict get $layer_sums $layer] / [dict get $sums routed]}] $value [dict get $layer_cap $layer]]
  }
  puts $file "Longest detours (net, routed/Steiner, Steiner um, routed um, pin box, wire box):"
  foreach item [lrange [lsort -real -decreasing -index 1 $detours] 0 24] {
    puts $file [format "  %s %.2f %.0f %.0f %s %s" {*}$item]
  }
  close $file
  puts [exec cat $out/correlation_summary.txt]
  exit
}

# Write the stage's own table
set file [open $out/$stage.tsv w]
puts $file "net\tmisses\tdriver\tcell\tpins\tpin_fF\twire_fF\thpwl_um\tlength_um\tlayers\tpin_box_um\twire_box_um\tdetour"
set grt_lengths [dict create]
if {$stage eq "grt"} {
  set csv [open $out/grt_wire_length.csv]
  foreach line [lrange [split [read $csv] \n] 1 end] {
    if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> name length]} {
      dict set grt_lengths $name $length
    }
  }
  close $csv
}
# Find the macro columns' outer and inner edges, west and east, and their north end
set half [expr {[[$block getDieArea] xMax] / 2}]
set columns [dict create west {} east {}]
set column_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [expr {[$box xMin] < $half ? "west" : "east"}] [$box xMin] [$box xMax]
    set column_top [expr {max($column_top, [$box yMax])}]
  }
}
set west_outer [tcl::mathfunc::min {*}[dict get $columns west]]
set west_inner [tcl::mathfunc::max {*}[dict get $columns west]]
set east_inner [tcl::mathfunc::min {*}[dict get $columns east]]
set east_outer [tcl::mathfunc::max {*}[dict get $columns east]]

# Say where a wire goes beyond its pins around the column that holds them: out through the inner
# end (the channel mouths), into the core margin beyond the outer end, or around the north end
proc detour {pin_box wire_box} {
  global west_outer west_inner east_inner east_outer column_top
  lassign $pin_box px0 py0 px1 py1
  lassign $wire_box wx0 wy0 wx1 wy1
  set places {}
  if {$px1 <= $west_inner} {
    if {$wx1 > $west_inner} { lappend places mouth }
    if {$wx0 < min($px0, $west_outer)} { lappend places margin }
  } elseif {$px0 >= $east_inner} {
    if {$wx0 < $east_inner} { lappend places mouth }
    if {$wx1 > max($px1, $east_outer)} { lappend places margin }
  } else {
    lappend places central
  }
  if {$wy1 > max($py1, $column_top)} {
    lappend places north
  }
  return [expr {[llength $places] ? [join $places +] : "-"}]
}

dict for {net misses} $nets {
  set db_net [sta::sta_to_db_net [get_nets $net]]
  lassign [net_caps $net] pin_cap wire_cap
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  set driver_name [expr {$driver eq "" ? "port" : [get_full_name $driver]}]
  set cell [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
  set box [pin_box $db_net]
  set hpwl [expr {double([lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]) / $dbu}]
  set layers -
  set wire_box -
  set detour -
  switch $stage {
    place {
      # The placement estimate lays a Steiner tree at the signal wire's capacitance per micron
      set length [expr {$wire_cap / $signal_cap}]
    }
    grt {
      set db_name [$db_net getName]
      if {![dict exists $grt_lengths $db_name]} {
        utl::error FLW 966 "No global-route length for $net."
      }
      set length [dict get $grt_lengths $db_name]
    }
    routed {
      set wire [$db_net getWire]
      if {$wire eq "NULL"} {
        utl::error FLW 967 "Net $net has no wire."
      }
      set per_layer [layer_lengths $wire]
      set length [expr {double([::tcl::mathop::+ 0 {*}[dict values $per_layer]]) / $dbu}]
      set layers [join [lmap {layer value} $per_layer {format %s:%.1f $layer [expr {double($value) / $dbu}]}] ,]
      set wire_box [wire_box $wire]
      set detour [detour $box $wire_box]
      set wire_box [join [microns $wire_box] ,]
    }
  }
  puts $file [join [list $net $misses $driver_name $cell [llength [$db_net getITerms]] \
    [format %.2f $pin_cap] [format %.2f $wire_cap] [format %.1f $hpwl] [format %.1f $length] $layers \
    [join [microns $box] ,] $wire_box $detour] \t]
}
close $file
puts "Wrote $out/$stage.tsv."

