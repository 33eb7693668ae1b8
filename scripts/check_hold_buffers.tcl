# Hold buffer area check

set limit_percent 10.0
# Hold repair (repair_timing -hold) names every buffer it inserts hold<N>, so the buffers are found by
# that name whatever master the resizer picked or swapped in later.
set hold_pattern {^hold[0-9]+$}

# Fail with one verdict line
proc fail {message} {
  puts "HOLD_BUFFERS FAIL $message"
  exit 1
}

# Read the database
if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  fail "CHECK_ODB is not set"
}
if {![file readable $::env(CHECK_ODB)]} {
  fail "cannot read $::env(CHECK_ODB)"
}
puts "Reading $::env(CHECK_ODB)"
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "no block in $::env(CHECK_ODB)"
}
set dbu [$block getDbUnitsPerMicron]

# Sum cell area and hold buffer area
puts "Summing standard cell area"
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set tree_count 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {![string match CORE* $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  if {[regexp {fill|decap|tap|antenna} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_count
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr by_master $name
  }
}

# Refuse a database without cells or without a clock tree, since hold is repaired after the tree
if {$cell_count == 0 || $cell_area <= 0.0} {
  fail "no standard cells in $::env(CHECK_ODB)"
}
if {$tree_count == 0} {
  fail "no clock tree buffers (clkbuf_*) in $::env(CHECK_ODB), so hold has not been repaired yet"
}

# Report the figures
set percent [expr {100.0 * $hold_area / $cell_area}]
puts [format "  standard cells: %d, %.1f um2 (fill, decap, tap and antenna cells excluded)" $cell_count $cell_area]
puts [format "  clock tree buffers: %d" $tree_count]
puts [format "  hold buffers: %d, %.1f um2" $hold_count $hold_area]
foreach master [lsort [dict keys $by_master]] {
  puts [format "    %-24s %d" $master [dict get $by_master $master]]
}
set figure [format "%.2f%% of cell area (%d hold buffers, %.1f of %.1f um2, limit %.0f%%)" \
  $percent $hold_count $hold_area $cell_area $limit_percent]
if {$percent >= $limit_percent} {
  fail $figure
}
puts "HOLD_BUFFERS PASS $figure"
exit 0
