# Clock branch edits

# Add one buffer between a clock branch's driver and its loads, so the driver keeps its load, and
# return the buffer
proc delay_clock_branch {driver prefix {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set output [$driver findITerm X]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  set stage 0
  while {[$block findInst "${prefix}_delay_$stage"] ne "NULL"} {
    incr stage
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_delay_$stage"]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $block "${prefix}_delay_net_$stage"]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  foreach iterm $loads {
    $iterm connect $driven
  }
  return $buffer
}

# Return a group clock cell by name
proc group_clock_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "No group clock cell $name."
  }
  return $inst
}

# Return the register port flops, below the register port's OR gate
proc reg_branch_flops {} {
  set flops {}
  foreach inst [dict get [scan_flops_by_group [ord::get_db_block]] 3] {
    if {[scan_root_of_net [[$inst findITerm CLK] getNet]] eq "reg"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc branch_insertion {flops clock root_pin} {
  set sum 0.0
  set count 0
  foreach inst $flops {
    set time [clock_arrival [$inst getName]/CLK $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 985 "No $clock arrival at the flops below $root_pin."
  }
  return [expr {$sum / $count - [clock_arrival $root_pin $clock]}]
}
