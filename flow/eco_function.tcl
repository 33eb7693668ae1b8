# Functional ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FUNCTION_IN).odb $::env(ECO_FUNCTION_IN).sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

set ::step_start [clock seconds]
set block [ord::get_db_block]
remove_fillers
set before [net_signatures]
set masters [cell_masters]
source $::env(ECO_CONE)
utl::info FLW 971 "The cones hold [llength $cone_cells] cells, [llength $cone_leaves] inputs and [llength $cone_roots] registers."

# The layout escapes the brackets in register names
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "The layout has no instance $name."
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 973 "Pin $pin of $inst_name has no net in the layout."
  }
  return [$iterm getNet]
}

# Map the cone inputs to the layout's nets. Every input is a register output, and the registers
# keep their names from synthesis.
set net_map [dict create]
foreach leaf $cone_leaves {
  lassign $leaf local kind inst_name pin
  if {$kind ne "pin"} {
    utl::error FLW 974 "Cone input $local is a $kind, which this ECO does not take."
  }
  dict set net_map $local [pin_net $inst_name $pin]
}

# Create the new cells and their nets
set new_cells {}
foreach cell $cone_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 979 "No cell $master_name in the libraries."
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $name
  foreach {pin local} $connections {
    if {![dict exists $net_map $local]} {
      dict set net_map $local [odb::dbNet_create $block $local]
    }
    [$inst findITerm $pin] connect [dict get $net_map $local]
  }
}

# Record which changed registers each gate of the old cones feeds, and where it stands
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![regexp {^sg13g2_(s?dfr|dlh|dll|sdf|lgcp|slgcp)} [$master getName]]}]
}

set old_fed [dict create]
foreach root $cone_roots {
  set register [[find_inst [lindex $root 0]] getName]
  set pending [list [pin_net [lindex $root 0] D]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![is_logic $inst] || [dict exists $seen $name]} continue
      dict set seen $name 1
      dict lappend old_fed $name $register
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}
set old_places [dict create]

# Move each register's D pin to its new cone
set old_nets {}
foreach root $cone_roots {
  lassign $root register local
  set old_net [pin_net $register D]
  set iterm [[find_inst $register] findITerm D]
  $iterm disconnect
  $iterm connect [dict get $net_map $local]
  lappend old_nets [$old_net getName]
}

# Remove the gates that drive nothing now, back to the registers. Antenna diodes are no loads, and
# go with their net.
proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_loads $net] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $iterm]} {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
      continue
    }
    if {![$iterm isOutputSignal] || ![is_logic $inst]} continue
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_loads [$output getNet]] > 0} {
        set live 1
      }
    }
    if {$live} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [[$input getNet] getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    if {[dict exists $old_fed [$inst getName]]} {
      dict set old_places [$inst getName] [cell_center $inst]
    }
    odb::dbInst_destroy $inst
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach entry [lsort $removed] {
  utl::info FLW 975 "Removed [lindex $entry 0] ([lindex $entry 1])."
}
utl::info FLW 976 "Added [llength $new_cells] cells and removed [llength $removed]."

step_done "Netlist edit"

# Place each new cell where release 1.0's placer put the old gates that fed the same registers:
# at the mean of the removed gates, each weighted by the share of registers that both feed. A cell
# that shares no register with a removed gate goes to the mean of its registers. A mean over every
# pin of a cell's nets put gates hundreds of um from their registers, because the counters' flops
# lie up to 400 um apart, and routed and extracted that layout missed setup by 2.274 ns.
set root_names {}
foreach root $cone_roots {
  dict set root_names [[find_inst [lindex $root 0]] getName] 1
}

proc fed_registers {name} {
  if {[dict exists $::fed $name]} {
    return [dict get $::fed $name]
  }
  set registers {}
  foreach iterm [[find_inst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set load_name [[$load getInst] getName]
      if {[dict exists $::root_names $load_name]} {
        lappend registers $load_name
      } elseif {[dict exists $::new_cell_set $load_name] && $load_name ne $name} {
        lappend registers {*}[fed_registers $load_name]
      }
    }
  }
  set registers [lsort -unique $registers]
  dict set ::fed $name $registers
  return $registers
}

set fed [dict create]
set new_cell_set [dict create]
foreach name $new_cells {
  dict set new_cell_set $name 1
}
foreach name $new_cells {
  set registers [fed_registers $name]
  if {![llength $registers]} {
    utl::error FLW 977 "New cell $name feeds no changed register."
  }
  set x 0.0
  set y 0.0
  set weight 0.0
  dict for {old_name place} $old_places {
    set old_registers [dict get $old_fed $old_name]
    set shared 0
    foreach register $old_registers {
      if {$register in $registers} {
        incr shared
      }
    }
    if {!$shared} continue
    set share [expr {double($shared) / ([llength $registers] + [llength $old_registers] - $shared)}]
    set x [expr {$x + $share * [lindex $place 0]}]
    set y [expr {$y + $share * [lindex $place 1]}]
    set weight [expr {$weight + $share}]
  }
  if {$weight == 0.0} {
    foreach register $registers {
      lassign [cell_center [[ord::get_db_block] findInst $register]] register_x register_y
      set x [expr {$x + $register_x}]
      set y [expr {$y + $register_y}]
    }
    set weight [llength $registers]
  }
  set inst [find_inst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x / $weight) - [$master getWidth] / 2}] \
    [expr {round($y / $weight) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Place the gates that see only other registers, such as the address decode of the clearing write,
# at the mean of their inputs' drivers instead. Those registers fed no gate of the old cones, and
# placed at the counters, the decode loaded their outputs with up to 0.46 pF of wire.
proc input_side_place {name} {
  if {[dict exists $::input_side $name]} {
    return [dict get $::input_side $name]
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[find_inst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver_place {}
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      set driver_name [$driver getName]
      if {[dict exists $::new_cell_set $driver_name]} {
        set driver_place [input_side_place $driver_name]
      } elseif {![dict exists $::root_names $driver_name]} {
        set driver_place [cell_center $driver]
      }
    }
    if {![llength $driver_place]} {
      dict set ::input_side $name {}
      return {}
    }
    incr x [lindex $driver_place 0]
    incr y [lindex $driver_place 1]
    incr count
  }
  set place [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
  dict set ::input_side $name $place
  return $place
}

set input_side [dict create]
set input_side_cells 0
foreach name $new_cells {
  set place [input_side_place $name]
  if {![llength $place]} continue
  set inst [find_inst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  incr input_side_cells
}
utl::info FLW 980 "Placed $input_side_cells gates at the registers that drive them."

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cell_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Start the incremental global route after the edit, and make every changed net again, so that the
# router takes it as new and routes it. It routed no net that was only connected again or moved in
# place, and it crashed in updateDirtyRoutes on the edit's own net removals inside its session.
global_route -start_incremental
set changed_nets {}
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend changed_nets $name
  set net [$block findNet $name]
  set sig_type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach term [concat $iterms $bterms] {
    $term disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $sig_type
  foreach term [concat $iterms $bterms] {
    $term connect $net
  }
}

# Repair slew and load on the extracted parasitics of release 1.0, with the new and changed nets
# estimated on placement
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_FUNCTION_IN)_$corner.spef
}

# Estimate the changed nets again, since the extraction gives the nets that kept their names their
# old networks, without the new pins
foreach name $changed_nets {
  est::estimate_parasitic_net [sta::find_net $name]
}
proc report_slack {stage} {
  utl::info FLW 978 [format "%s: setup %.3f ns at slow, hold %.3f ns at slow and %.3f ns at fast, %d slew and %d load misses." \
    $stage [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_slack "After the edit"

# Repair only the nets at the new cells. Every other net keeps release 1.0's buffering, since the
# resizer's margins would otherwise buffer nets that sign-off passed.
set eco_nets [dict create]
foreach name $new_cells {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
report_slack "After repair_design"

foreach net $held {
  $net setDoNotTouch 0
}

# Repair setup on the new cones, because synthesis maps them for area and the flow's timing repair
# never saw them. The margin is the sizing rounds' one, below release 1.0's worst slack, so that only
# paths through the cones are repaired. With the other nets held, the resizer stopped on ODB-0372
# when a move disconnected a held net.
repair_timing -setup -setup_margin $::env(ECO_SIZE_SETUP_MARGIN) -sequence "sizeup,swap,buffer" -verbose
report_slack "After setup repair"
step_done "Placement of the new cells and their repair"

source [file join [file dirname [info script]] eco_route.tcl]
