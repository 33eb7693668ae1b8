# Shared tie cells

# The floorplan stage gives every tied pin a tie cell of its own, about 5,800 cells, most of them
# for the RESET_B pins of registers without reset. Gather the loads of each kind of tie along a
# Hilbert curve into groups of at most the kit's fanout limit of 8 within a 40 um box, and keep one
# tie cell per group. Ties of ports, port buffers and dont_touch cells keep their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tie_fanout 8
set tie_span [expr {round(40.0 * $dbu)}]

proc tie_hilbert {x y} {
  set index 0
  for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    set index [expr {$index + $size * $size * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

set width [expr {double([$die dx])}]
set height [expr {double([$die dy])}]
foreach master {sg13g2_tiehi sg13g2_tielo} {
  # Collect the loads of every tie that may be shared
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} continue
    set shared 1
    set pins {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]] || [$load isDoNotTouch]} {
        set shared 0
        break
      }
      lappend pins $iterm
    }
    if {!$shared || [llength $pins] == 0} continue
    lappend ties $inst
    foreach iterm $pins {
      set box [[$iterm getInst] getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set hx [expr {int(1023 * ($cx - [$die xMin]) / $width)}]
      set hy [expr {int(1023 * ($cy - [$die yMin]) / $height)}]
      lappend loads [list [tie_hilbert $hx $hy] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $iterm $cx $cy]
    }
  }

  # Group the loads along the curve
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 [lsort -index 1 [lsort -index 2 $loads]]] {
    lassign $load key name pin iterm cx cy
    if {[llength $group]} {
      set xs [concat [lmap entry $group {lindex $entry 4}] $cx]
      set ys [concat [lmap entry $group {lindex $entry 5}] $cy]
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {[llength $group] == $tie_fanout || $span > $tie_span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # Take every load off its old tie, remove the old ties, and give each group a tie at its centre
  foreach load $loads {
    [lindex $load 3] disconnect
  }
  foreach inst $ties {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set number 0
  set output_pin [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  foreach group $groups {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_shared_${master}_$number"]
    set net [odb::dbNet_create $block "tie_shared_${master}_net_$number"]
    [$tie findITerm $output_pin] connect $net
    foreach load $group {
      [lindex $load 3] connect $net
    }
    set xs [lmap entry $group {lindex $entry 4}]
    set ys [lmap entry $group {lindex $entry 5}]
    $tie setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $tie setPlacementStatus PLACED
    incr number
  }
  utl::info FLW 1001 "Tie cells $master: [llength $ties] for [llength $loads] loads replaced by $number."
}
