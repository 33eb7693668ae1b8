# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Spacing between macros and to the core edge, in microns. The side margins are the only north to
# south routes besides the central region, since nothing crosses a macro column that way. Every
# wire between a pair and the central region leaves through the inner end of its pin channel, so
# the channels are wider than the 90 um first planned, which overflowed there. The southern channel
# carries the most wires and gets 120 um. Any more taken from the north strip crowds its west end.
set side_margin 60.0
set pin_channels {120.0 110.0 110.0}
set back_gap 20.0

# Find the memory macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  utl::error FLW 901 "Expected 14 memory macros, found [llength $macros]."
}

# Assign each macro a column and a slot counted from the south
set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_hd_pair(\d)\W+u_hd(\d)_ram\W+u_macro$} $name -> pair bank]} {
    set column [expr {$pair < 2 ? "west" : "east"}]
    set slot [expr {2 * ($pair % 2) + $bank + 1}]
  } elseif {[regexp {u_pin_pair(\d)\W+u_pin_ram(\d)\W+u_macro$} $name -> pair ram]} {
    set column [expr {$pair == 0 ? "west" : "east"}]
    set slot [expr {5 + $ram}]
  } elseif {[regexp {u_egress\W+u_payload_ram(\d)\W+u_macro$} $name -> ram]} {
    set column [expr {$ram == 0 ? "west" : "east"}]
    set slot 7
  } else {
    utl::error FLW 902 "Macro $name has no place in the floorplan."
  }
  if {[dict exists $placed $column $slot]} {
    utl::error FLW 903 "Macros [dict get $placed $column $slot] and $name claim one slot."
  }
  dict set placed $column $slot $name

  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Stack the slots: pin channels join 1-2, 3-4 and 5-6, backs meet at 2-3, 4-5 and 6-7
  set channels 0.0
  foreach channel [lrange $pin_channels 0 [expr {$slot / 2 - 1}]] {
    set channels [expr {$channels + $channel}]
  }
  set gaps [expr {($slot - 1) / 2}]
  set y [expr {$core_y0 + ($slot - 1) * $height + $channels + $gaps * $back_gap}]
  set x [expr {$column eq "west" ? $core_x0 + $side_margin : $core_x1 - $side_margin - $width}]

  # Face odd slots north and even slots south (the pins lie on the south edge in R0)
  set orient [expr {$slot % 2 ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 904 [format "Placed %s in the %s column, slot %d, at (%.3f, %.3f) %s." \
    $name $column $slot $x $y $orient]
}
