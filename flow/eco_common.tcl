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
