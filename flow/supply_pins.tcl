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

# Each tap is a bar from the die edge 30 um into the core across the ends of five TopMetal1 straps
# of its net, 10 um clear of the first TopMetal2 strap
set reach [expr {round(30.0 * $dbu)}]
set straps_per_tap 5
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

    # Collect the net's TopMetal1 straps that end at least 10 um under the tap (the straps stop at
    # their net's last rail), nearest to the even spacing along the edge first
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
        set overlap_y0 [expr {max($y0, [$box yMin])}]
        set overlap_y1 [expr {min($y1, [$box yMax])}]
        if {$overlap_y1 - $overlap_y0 < 10 * $dbu} continue
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
        lappend straps [list $distance [$box xMin] [$box xMax] $overlap_y0 $overlap_y1]
      }
    }
    if {[llength $straps] < $straps_per_tap} {
      utl::error FLW 911 "Fewer than $straps_per_tap TopMetal1 straps of $net_name reach the $edge edge."
    }
    set straps [lrange [lsort -real -index 0 $straps] 0 [expr {$straps_per_tap - 1}]]
    set x0 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]

    # Stop on a TopMetal2 strap closer than 5 um to the bar where both run side by side for over
    # 50 um, which rule TM2.bR forbids for lines wider than 5 um
    foreach other_name {VDD VSS} {
      foreach swire [[$block findNet $other_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $tap_layer} continue
          set run [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
          set gap [expr {max([$box yMin] - $y1, $y0 - [$box yMax])}]
          if {$run > 50 * $dbu && $gap < 5 * $dbu} {
            utl::error FLW 913 "The $net_name tap on the $edge edge is [expr {$gap / double($dbu)}] um from a TopMetal2 strap of $other_name."
          }
        }
      }
    }

    # Draw the bar on TopMetal2 and join it to each strap end with a via array
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $tap_layer $x0 $y0 $x1 $y1 STRIPE
    foreach strap $straps {
      lassign $strap distance strap_x0 strap_x1 overlap_y0 overlap_y1
      for {set y [expr {$overlap_y0 + $via_margin}]} {$y <= $overlap_y1 - $via_margin} {incr y $via_pitch} {
        for {set x [expr {$strap_x0 + $via_margin}]} {$x <= $strap_x1 - $via_margin} {incr x $via_pitch} {
          odb::dbSBox_create $swire $tap_via $x $y STRIPE
        }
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
