# Supply taps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set strap_layer [$tech findLayer TopMetal1]
set tap_layer [$tech findLayer TopMetal2]
set tap_via [$tech findVia TopVia2EWNS]

# Tap order from west to east on each edge
set taps {
  north {VDD VSS VDD VSS VDD}
  south {VSS VDD VSS VDD VSS}
}

# Each tap runs from the die edge 30 um into the core over the end of a TopMetal1 strap, 10 um clear
# of the first TopMetal2 strap
set reach [expr {round(30.0 * $dbu)}]
set via_pitch [expr {round(1.96 * $dbu)}]
set via_margin [expr {round(0.95 * $dbu)}]

dict for {edge nets} $taps {
  if {$edge eq "north"} {
    set y0 [expr {[$core yMax] - $reach}]
    set y1 [$die yMax]
  } else {
    set y0 [$die yMin]
    set y1 [expr {[$core yMin] + $reach}]
  }

  set index 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set target [expr {[$core xMin] + ($index + 0.5) * [$core dx] / [llength $nets]}]
    incr index

    # Pick the net's TopMetal1 strap nearest the even spacing along the edge that ends at least
    # 10 um under the tap (the straps stop at their net's last rail)
    set best {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
        set overlap_y0 [expr {max($y0, [$box yMin])}]
        set overlap_y1 [expr {min($y1, [$box yMax])}]
        if {$overlap_y1 - $overlap_y0 < 10 * $dbu} continue
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$box xMin] [$box xMax] $overlap_y0 $overlap_y1]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 911 "No TopMetal1 strap of $net_name reaches the $edge edge."
    }
    lassign $best distance x0 x1 overlap_y0 overlap_y1

    # Draw the tap on TopMetal2 and join it to the strap end with a via array
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $tap_layer $x0 $y0 $x1 $y1 STRIPE
    for {set y [expr {$overlap_y0 + $via_margin}]} {$y <= $overlap_y1 - $via_margin} {incr y $via_pitch} {
      for {set x [expr {$x0 + $via_margin}]} {$x <= $x1 - $via_margin} {incr x $via_pitch} {
        odb::dbSBox_create $swire $tap_via $x $y STRIPE
      }
    }

    # Make the tap the net's pin
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tap_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    utl::info FLW 912 "$net_name tap on the $edge edge at x [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}]."
  }
}
