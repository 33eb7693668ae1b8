# Spare modules of one quarter removed
# expect-fail: cover
# allow-fail: balance
# worse: Logic cells further than 200 um from a full module:

read_db $::env(FIXTURE_IN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# Group the spares by module and box each module's firm cells
set cells [dict create]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_m(\d+)_} [$inst getName] -> module]} continue
  dict lappend cells $module $inst
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[dict exists $boxes $module]} {
    lassign [dict get $boxes $module] x0 y0 x1 y1
    dict set boxes $module [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Pick the modules centred in the lower right quarter
set removed {}
dict for {module box} $boxes {
  lassign $box x0 y0 x1 y1
  if {($x0 + $x1) / 2.0 > $middle_x && ($y0 + $y1) / 2.0 < $middle_y} {
    lappend removed $module
  }
}
if {![llength $removed]} {
  error "no spare module in the lower right quarter"
}
puts "Removing spare modules [join [lsort $removed] { }]"

# Take each of their flops out of its chain, joining its scan input to what its output drove
set gone_flops [dict create]
foreach module $removed {
  foreach inst [dict get $cells $module] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set scan_net [[$inst findITerm SCD] getNet]
    set output_net [[$inst findITerm Q] getNet]
    if {$scan_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
      error "cannot take [$inst getName] out of its chain"
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $scan_net
    }
    dict set gone_flops [$inst getName] 1
  }
}

# Remove the cells, then the nets that they alone drove. Spare cells and tie nets are dont_touch.
set nets {}
set count 0
foreach module $removed {
  foreach inst [dict get $cells $module] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr count
  }
}
foreach net $nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "Removed $count cells, [dict size $gone_flops] of them scan flops"
write_db $::env(FIXTURE_OUT_ODB)

# Drop the flops from the chain file
set file [open $::env(FIXTURE_CHAINS)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set chains {}
foreach line $lines {
  if {[regexp {^chain (\d+) group (\d+) length} $line -> chain group]} {
    lappend chains [list $chain $group {}]
  } elseif {[string match #* $line] || ![llength $chains]} {
    lappend chains [list comment $line]
  } elseif {![dict exists $gone_flops $line]} {
    lset chains end 2 [concat [lindex $chains end 2] [list $line]]
  }
}
set file [open $::env(FIXTURE_CHAINS) w]
foreach entry $chains {
  if {[lindex $entry 0] eq "comment"} {
    puts $file [lindex $entry 1]
    continue
  }
  lassign $entry chain group flops
  puts $file "chain $chain group $group length [llength $flops]"
  foreach flop $flops {
    puts $file $flop
  }
}
close $file
