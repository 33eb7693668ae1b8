# Clock net split

# Split clock nets that drive a clock pin and are wider than 200 um, with sinks counted as far beyond
# 120 um and tree buffers beyond 300 um. The tree builder stops dividing a region at eight sinks
# however far apart they are, which left leaf nets up to 1,000 um across that missed the clock slew
# limit.
set ::clock_split_fanout 8
set ::clock_split_leaf [expr {round(200.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::clock_split_span [expr {round(120.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::clock_split_trunk [expr {round(300.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
if {![info exists ::clock_split_serial]} {
  set ::clock_split_serial 0
}

# Return the driving iterm of a net, or nothing
proc clock_split_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return a pin's centre
proc clock_split_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {iterm x y} in halves across the longer side until each part has at most the
# fanout limit and, with a span given, is no wider than the span
proc clock_split_clusters {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::clock_split_fanout && ($span eq "" || $width + $height <= $span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [clock_split_clusters [lrange $sorted $half end] $span]]
}

# Return a cluster's centre
proc clock_split_centre {cluster} {
  set count [llength $cluster]
  set x [expr {round(double([::tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]]) / $count)}]
  set y [expr {round(double([::tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]]) / $count)}]
  return [list $x $y]
}

# Drive a cluster's loads from a new buffer on the given input net
proc clock_split_buffer {master input cluster} {
  set block [ord::get_db_block]
  set name "clock_split_[incr ::clock_split_serial]"
  while {[$block findInst $name] ne "NULL"} {
    set name "clock_split_[incr ::clock_split_serial]"
  }
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 957 "Cannot create clock buffer $name."
  }
  $buffer setLocation {*}[clock_split_centre $cluster]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  foreach load $cluster {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr ::clock_split_buffers
}

# Split one net
proc clock_split_net {net} {
  set driver [clock_split_driver $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set is_buffer [string match sg13g2_buf_* [$master getName]]
  set loads {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set load [list $iterm {*}[clock_split_point $iterm]]
    lappend loads $load
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $load
    }
  }
  if {[llength $loads] < 2} {
    return
  }
  set level_buffer [[ord::get_db] findMaster sg13g2_buf_8]

  # Over the fanout limit: copies of the buffer, or a new level
  if {[llength $loads] > $::clock_split_fanout} {
    set clusters [clock_split_clusters $loads ""]
    set parent [expr {$is_buffer ? [[$inst findITerm A] getNet] : "NULL"}]
    if {$parent ne "NULL" && [llength [$parent getITerms]] - 1 + [llength $clusters] - 1 <= $::clock_split_fanout} {
      $inst setLocation {*}[clock_split_centre [lindex $clusters 0]]
      foreach cluster [lrange $clusters 1 end] {
        clock_split_buffer $master $parent $cluster
      }
    } else {
      foreach cluster $clusters {
        clock_split_buffer $level_buffer $net $cluster
      }
    }
    incr ::clock_split_nets
    return
  }

  # Buffer each far group of a wide net at its centre (sinks beyond 120 um, buffers beyond 300 um).
  # A net of the tree builder's trunks, which drives buffers only, keeps its own buffer spacing.
  if {![llength $sinks]} {
    return
  }
  lassign [clock_split_point $driver] driver_x driver_y
  set xs [concat $driver_x [lmap load $loads {lindex $load 1}]]
  set ys [concat $driver_y [lmap load $loads {lindex $load 2}]]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $::clock_split_leaf} {
    return
  }
  set added 0
  foreach cluster [clock_split_clusters $loads $::clock_split_span] {
    lassign [clock_split_centre $cluster] x y
    set limit $::clock_split_trunk
    foreach load $cluster {
      if {[lsearch -exact $sinks $load] >= 0} {
        set limit $::clock_split_span
      }
    }
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      clock_split_buffer $level_buffer $net $cluster
      incr added
    }
  }
  if {$added} {
    incr ::clock_split_nets
  }
}

# Split every clock net once
set ::clock_split_nets 0
set ::clock_split_buffers 0
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  clock_split_net $net
}
utl::info FLW 955 "Clock nets split: $::clock_split_nets, with $::clock_split_buffers added buffers."

# Report a clock net still over the fanout limit
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $::clock_split_fanout && [clock_split_driver $net] ne ""} {
    utl::warn FLW 956 "Clock net [$net getName] keeps $loads loads."
  }
}
