# SRAM output registers beside their pins

# Every SRAM output pin drives one register. Place the register just outside the halo of the pin
# edge, across from its pin, and hold it there through the placement below, so that the read path
# ends within a few microns of the macro as the architecture plans.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_offset [expr {round(22.0 * $dbu)}]
set sram_moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$flop getMaster] getName]]} continue

    # Across the pin edge from the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) \
      ? [$box yMin] - $sram_offset - [[$flop getMaster] getHeight] : [$box yMax] + $sram_offset}]
    $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
    $flop setPlacementStatus PLACED
    lappend ::port_cells $flop
    incr sram_moved
  }
}
utl::info FLW 1010 "Moved $sram_moved SRAM output registers beside their pins."
