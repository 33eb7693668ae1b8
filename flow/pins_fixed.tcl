# Fixed pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_def $::env(PIN_DEF)

# Read the pin DEF into a database of its own
# The DEF holds release 1.1's die, rows and pins, which flow/pins.tcl placed in that release, so that
# this layout is a drop-in for it. Every pin is set FIRM, which DEF writes as FIXED and which makes
# the place_pins after this script skip it.
set pin_db [odb::dbDatabase_create]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  odb::read_lef $pin_db $lef
}
odb::read_def [$pin_db getTech] $pin_def
set pin_block [[$pin_db getChip] getBlock]

# Check the die and rows
set die [$block getDieArea]
set pin_die [$pin_block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list [$pin_die xMin] [$pin_die yMin] [$pin_die xMax] [$pin_die yMax]]} {
  utl::error FLW 922 "The die differs from the one in $pin_def."
}

proc row_list {block} {
  lmap row [$block getRows] {
    list [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]
  }
}
if {[row_list $block] ne [row_list $pin_block]} {
  utl::error FLW 923 "The rows differ from the ones in $pin_def."
}

# Check that both hold the same ports
foreach bterm [$block getBTerms] {
  if {[$pin_block findBTerm [$bterm getName]] eq "NULL"} {
    utl::error FLW 924 "Pin [$bterm getName] is missing from $pin_def."
  }
}

# Copy each pin's shapes and fix it
set signal_count 0
set supply_count 0
foreach pin_bterm [$pin_block getBTerms] {
  set name [$pin_bterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 925 "Pin $name of $pin_def is not a port of the design."
  }
  if {[$bterm getIoType] ne [$pin_bterm getIoType] || [$bterm getSigType] ne [$pin_bterm getSigType]} {
    utl::error FLW 926 "Pin $name is [$bterm getIoType] [$bterm getSigType] here and [$pin_bterm getIoType] [$pin_bterm getSigType] in $pin_def."
  }

  set shapes {}
  foreach pin_bpin [$pin_bterm getBPins] {
    lappend shapes [lmap box [$pin_bpin getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }

  # Keep the supply taps that flow/supply_pins.tcl drew, because the pins must lie on their metal.
  # A tap that moved is an error, not a pin to copy.
  if {[$bterm getSigType] in {POWER GROUND}} {
    set present {}
    foreach bpin [$bterm getBPins] {
      lappend present [lmap box [$bpin getBoxes] {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
    }
    if {[lsort $present] ne [lsort $shapes]} {
      utl::error FLW 927 "The $name taps differ from the pins in $pin_def."
    }
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
    incr supply_count
    continue
  }

  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach boxes $shapes {
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus FIRM
  }
  incr signal_count
}

odb::dbDatabase_destroy $pin_db
utl::info FLW 928 "Fixed $signal_count signal pins and $supply_count supply pins from $pin_def."
