# Macro clock tree

source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]

# Clock the macros this far (ns) ahead of the registers' mean arrival at slow
set advance 1.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::macro_clock_iterms] || ![llength $::macro_clock_iterms]} {
  utl::error FLW 908 "No macro clock pins were taken off core_clk before the tree."
}

proc iterm_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc new_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

# Run a chain of sg13g2_buf_16 repeaters at most 500 um apart along an L-shaped path, first down or
# up from (x0, y0), then across to (x1, y1), and return the last one's net
proc repeater_chain {name input x0 y0 x1 y1} {
  set spacing [expr {round(500.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int($length / $spacing)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / ($count + 1)}]
    if {$distance <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - abs($y1 - $y0))}]
      set y $y1
    }
    set net [new_clock_buffer ${name}_$index sg13g2_buf_16 [expr {round($x)}] [expr {round($y)}] $net]
  }
  return $net
}

proc macro_mean {} {
  set sum 0.0
  set count 0
  foreach iterm $::macro_clock_iterms {
    set time [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 909 "No clock arrival at the macros' clock pins."
  }
  return [expr {$sum / $count}]
}

# Group the pins by macro, and the macros by column
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set macros [dict create]
foreach iterm $::macro_clock_iterms {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set columns [dict create west {} east {}]
dict for {name iterms} $macros {
  lassign [iterm_centre $iterms] x y
  dict lappend columns [expr {$x < $centre_x ? "west" : "east"}] $name
}

# Root buffer beside the clock pin, a buffer at each column's centre, and one at each macro. A
# column net carries at most seven macro buffers, within the fanout limit of 8.
set bterm [$block findBTerm core_clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set root_x [$pin_box xMin]
set root_y [expr {[$pin_box yMin] - round(20 * $dbu)}]
set root_net [new_clock_buffer macro_clock_root sg13g2_buf_16 $root_x $root_y [$bterm getNet]]
set column_nets [dict create]
dict for {column names} $columns {
  set iterms {}
  foreach name $names {
    lappend iterms {*}[dict get $macros $name]
  }
  lassign [iterm_centre $iterms] x y
  set trunk [repeater_chain macro_clock_${column}_trunk $root_net $root_x $root_y $x $y]
  set column_net [new_clock_buffer macro_clock_$column sg13g2_buf_16 $x $y $trunk]
  dict set column_nets $column $column_net
  foreach name $names {
    set pins [dict get $macros $name]
    lassign [iterm_centre $pins] x y
    set macro_net [new_clock_buffer macro_clock_[string map {. _} $name] sg13g2_buf_4 $x $y $column_net]
    foreach iterm $pins {
      $iterm connect $macro_net
    }
  }
}

estimate_parasitics -placement

# Delay the whole macro tree at its root until the macros sit the advance ahead of the registers
set target [expr {[mean_clock_arrival core_clk slow] - $advance}]
set mean [macro_mean]
set root [$block findInst macro_clock_root]
set stages 0
set step 0.1
while {$target - $mean > $step / 2 && $stages < 30} {
  set before $mean
  set root [delay_clock_branch $root macro_clock sg13g2_buf_4]
  incr stages
  estimate_parasitics -placement
  set mean [macro_mean]
  set step [expr {max(0.02, $mean - $before)}]
}
utl::info FLW 971 [format "Clock at slow: registers %.3f ns on the mean, macros %.3f ns on the mean after %d delay stages, so %.3f ns ahead." \
  [mean_clock_arrival core_clk slow] $mean $stages [expr {[mean_clock_arrival core_clk slow] - $mean}]]
