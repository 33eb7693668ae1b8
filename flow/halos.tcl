# Macro keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Halo widths in microns. The pin edge needs room for its wires to fan out
set pin_halo 20.0
set edge_halo 10.0

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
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

# Every wire between a pair's channel and the central region leaves through the channel's inner
# end, about 300 of them. Keep cells out of the last 60 um of the channel and the first
# 40 um of the central region in front of it, so that the tracks there serve those wires and not
# pin access.
set mouth_depth [expr {round(60.0 * $dbu)}]
set mouth_reach [expr {round((10.0 + 40.0) * $dbu)}]

# Fill the rest of each channel to at most 85% of the placement density, which leaves room for the
# pair's own logic and little for unrelated logic. The cap is soft as well, because the detailed
# placer takes a partial blockage that is not soft for a hard one.
set channel_density 85.0

# Find the pin channels: a macro that faces north with a partner above it that faces south
set channels 0
foreach lower $macros {
  if {[$lower getOrient] ni {MX R180}} continue
  set lower_box [$lower getBBox]
  set upper {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MX R180} || [$box xMin] != [$lower_box xMin] || [$box yMin] <= [$lower_box yMax]} continue
    if {$upper eq "" || [$box yMin] < [[$upper getBBox] yMin]} {
      set upper $inst
    }
  }
  if {$upper eq ""} continue
  set upper_box [$upper getBBox]

  # The inner end faces the core's centre line
  set y0 [$lower_box yMax]
  set y1 [$upper_box yMin]
  set row_y0 [expr {$y0 + round($pin_halo * $dbu)}]
  set row_y1 [expr {$y1 - round($pin_halo * $dbu)}]
  if {[$lower_box xMax] < [$core xCenter]} {
    set inner [$lower_box xMax]
    set mouth [odb::dbBlockage_create $block [expr {$inner - $mouth_depth}] $y0 [expr {$inner + $mouth_reach}] $y1]
    set rows [odb::dbBlockage_create $block [$lower_box xMin] $row_y0 [expr {$inner - $mouth_depth}] $row_y1]
  } else {
    set inner [$lower_box xMin]
    set mouth [odb::dbBlockage_create $block [expr {$inner - $mouth_reach}] $y0 [expr {$inner + $mouth_depth}] $y1]
    set rows [odb::dbBlockage_create $block [expr {$inner + $mouth_depth}] $row_y0 [$lower_box xMax] $row_y1]
  }
  $mouth setSoft
  $rows setSoft
  $rows setMaxDensity $channel_density
  incr channels
  utl::info FLW 951 "Channel of [$lower getName] and [$upper getName]: mouth kept free, rows at most $channel_density% of the density."
}
if {$channels != 6} {
  utl::error FLW 952 "Found $channels pin channels, expected 6."
}
