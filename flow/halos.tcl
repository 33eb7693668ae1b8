# Macro keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Halo widths in microns: the pin edge needs room for its wires to fan out
set pin_halo 20.0
set edge_halo 10.0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]

  # The pins lie on the south edge in R0 and MY, on the north edge in MX and R180
  set pins_north [expr {[$inst getOrient] in {MX R180}}]
  set south [expr {round(($pins_north ? $edge_halo : $pin_halo) * $dbu)}]
  set north [expr {round(($pins_north ? $pin_halo : $edge_halo) * $dbu)}]
  set side [expr {round($edge_halo * $dbu)}]

  set x0 [expr {max([$core xMin], [$box xMin] - $side)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $south)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $side)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $north)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
