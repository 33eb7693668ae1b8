# Procedures of both timing ECO rounds

proc step_done {name} {
  utl::info FLW 990 [format "%s took %.1f min." $name [expr {([clock seconds] - $::step_start) / 60.0}]]
  set ::step_start [clock seconds]
}

# Record each net's pins with their cells and places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Record each cell's master
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Drive the given loads (iterms) of a net from a new buffer at a place (database units), by odb
# alone: insert_buffer legalizes the new cell at once and stopped with signal 8 in the detailed
# placer (pointOffMacro) before any placement in this session. Return the new net's name.
proc eco_buffer_loads {master net loads x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 949 "Cannot create buffer $name."
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set driven [odb::dbNet_create $block "${name}_net"]
  $driven setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  return [$driven getName]
}

# Names of the nets that are new or whose pins, cells or places differ from a net_signatures record
proc eco_changed_nets {before} {
  set names {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

# Remove a buffer by odb, its loads taken over by its input net, and its output net with it. Return
# the input net.
proc eco_remove_buffer {buffer} {
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm X] getNet]
  set loads [lsearch -all -inline -not -exact [$out_net getITerms] [$buffer findITerm X]]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
  return $in_net
}
