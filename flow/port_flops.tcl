# Port flops beside their pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set skip {^(core_clk|reg_clk|scan_clk|core_rst_n|reg_rst_n|test_mode|scan_en|scan_in|scan_out)}
set moved 0
set ports 0
set ::port_cells {}

source [file join [file dirname [info script]] port_registers.tcl]

# Place an instance at a point, inside the core
proc move_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Move each flop that a port reaches directly, and its port buffer, next to the pin, so that a
# port's budget covers only the pin and the flop. The placer pulls them toward their loads.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp $skip $name] || [$bterm getNet] eq "NULL" || [[$bterm getNet] isSpecial]} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set cells [port_flops $bterm]
  if {![llength $cells]} continue

  # Step inward from the pin's edge, 10 um a cell
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  set dx 0
  set dy 0
  if {$pin_x <= [$core xMin]} {
    set dx $step
  } elseif {$pin_x >= [$core xMax]} {
    set dx -$step
  } elseif {$pin_y >= [$core yMax]} {
    set dy -$step
  } else {
    set dy $step
  }
  set depth 1
  foreach inst $cells {
    move_near $inst [expr {$pin_x + $depth * $dx}] [expr {$pin_y + $depth * $dy}]
    lappend ::port_cells $inst
    incr depth
    incr moved
  }
  incr ports
}
utl::info FLW 951 "Moved $moved port flops and buffers of $ports ports beside their pins."
