# Later timing ECO rounds

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SIZE_IN).odb $::env(ECO_SIZE_IN).sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] eco_common.tcl]

# The modes that the round repairs: the flow's constraints (functional, scan_en free) and capture,
# whose case values constraints/capture.sdc sets
proc set_mode {mode} {
  if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports core_rst_n]
    set_case_analysis 1 [get_ports reg_rst_n]
  } else {
    set_case_analysis 0 [get_ports test_mode]
    unset_case_analysis [get_ports {scan_en core_rst_n reg_rst_n}]
  }
}

proc report_mode {mode stage} {
  set_mode $mode
  utl::info FLW 981 [format "%s, %s mode: setup %.3f ns (total %.3f ns, %d endpoints) at slow, hold %.3f ns at slow and %.3f ns at fast." \
    $stage $mode [worst_slack -max -corner slow] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

# Repair on the parasitics extracted from the round before, which give sign-off's figures. Only the
# nets that a round changes can come out otherwise once routed again, which is why rounds repeat.
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SIZE_IN)_$corner.spef
  }
}

set ::step_start [clock seconds]
# The global router follows the resizer's edits (without its routes it crashes in addDirtyNet)
global_route -start_incremental
read_extracted
set misses 0
foreach mode {func capture} {
  report_mode $mode "Before this round"
  if {[worst_slack -max] < $::env(ECO_SIZE_SETUP_MARGIN) || [worst_slack -min] < 0.0} {
    incr misses
  }
}
step_done "Reading the layout and its parasitics"

# The shift groups' means on this round's extraction, one corner a process
source [file join [file dirname [info script]] eco_shift_balance.tcl]
set ::shift_spef_stem $::env(ECO_SIZE_IN)
set shift_means [shift_measure trim0 {}]
shift_report "on this round's extraction" $shift_means
set shift_trim [expr {$::env(ECO_SHIFT_TRIM) && [shift_trim_needed $shift_means]}]

# The register port's flops against the rest of group 3 in shift mode at fast, on this round's
# extraction. The first round sets the register port branch ECO_REG_SHIFT_OFFSET later than group 3
# on its estimate, and the balance models it later still at fast, but once routed the register port
# has come out 0.12 to 0.18 ns earlier than group 3 at fast. reg_ack and reg_rdata are timed in shift
# mode against group 3's mean, so their output hold at fast loses that much: -0.018 ns at sign-off
# with the register port 0.177 ns early. More than ECO_REG_SHIFT_EARLY early, the round adds
# sg13g2_buf_16 stages to the branch below its OR gate, counted at the 0.039 ns that one stage adds at
# fast (the first round's measure), at most four. The stages delay reg_clk in func mode too, where the
# register port's budgets count from reg_clk's own mean arrival. They make the paths from group 3
# into the register port (u_reg_file.ack_toggle into u_reg_if.u_ack_sync.meta) shorter in shift
# mode, so only a round that another round follows adds them; that round mends a synchronizer input
# below the hold margin.
source [file join [file dirname [info script]] reg_shift_offset.tcl]
set reg_early [expr {[dict get $shift_means core_fast] - [dict get $shift_means reg_fast]}]
set reg_stages 0
if {$reg_early > $::env(ECO_REG_SHIFT_EARLY) && $::env(ECO_OUTPUT) ne "6_1_fill"} {
  set reg_stages [expr {min(4, int(ceil(($reg_early - $::env(ECO_REG_SHIFT_EARLY)) / 0.039)))}]
  incr misses
}
utl::info FLW 1023 [format "Register port in shift mode at fast: %.3f ns earlier than the rest of group 3 (limit %.3f ns); %d stages to add." \
  $reg_early $::env(ECO_REG_SHIFT_EARLY) $reg_stages]
step_done "Shift means"

# The late tail of the core_clk registers on this round's extraction. Registers whose arrival at
# slow lies more than ECO_CLOCK_TAIL (1.3 ns) after the earliest one hang on trees whose last stages
# drive long wires: a tree buffer beside its gate drives split buffers 400 to 640 um away across a
# macro column, a stage of 0.6 ns at slow. For each such register, the stage of its clock path with
# the largest delay, from its driver's input to the net's load on the path, is taken if it exceeds
# 0.45 ns; each such net gets an sg13g2_buf_16 halfway between its driver and its loads' centre that
# drives its loads, as the first round does for the clock nets near the slew limit. As for the
# register port stages, only a round that another round follows does this.
proc clock_tail_nets {tail limit} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    set time [clock_arrival [$inst getName]/CLK]
    if {$time ne ""} {
      lappend arrivals [list $clk $time]
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 1026 "No core_clk register arrival on this round's extraction."
  }
  set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 1}]]
  set nets [dict create]
  set late 0
  foreach pair $arrivals {
    lassign $pair load time
    if {$time - $earliest <= $tail} continue
    incr late
    set best ""
    set best_delay 0.0
    for {set depth 0} {$depth < 32} {incr depth} {
      set net [$load getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match u_scan_clock.* [$inst getName]]} break
      set input ""
      if {[string match sg13g2_buf_* $master]} {
        set input [$inst findITerm A]
      } elseif {[string match sg13g2_slgcp_* $master]} {
        set input [$inst findITerm CLK]
      }
      if {$input eq ""} break
      set at_load [clock_arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set at_input [clock_arrival "[$inst getName]/[[$input getMTerm] getName]"]
      if {$at_load ne "" && $at_input ne "" && $at_load - $at_input > $best_delay} {
        set best_delay [expr {$at_load - $at_input}]
        set best $net
      }
      set load $input
    }
    if {$best ne "" && $best_delay > $limit} {
      dict set nets [$best getName] $best_delay
    }
  }
  utl::info FLW 1027 [format "Clock tail: earliest register at %.3f ns at slow, %d registers more than %.3f ns later, %d nets with a stage over %.3f ns." \
    $earliest $late $tail [dict size $nets] $limit]
  return $nets
}
set_mode func
set tail_nets [dict create]
if {$::env(ECO_OUTPUT) ne "6_1_fill"} {
  set tail_nets [clock_tail_nets $::env(ECO_CLOCK_TAIL) 0.45]
  if {[dict size $tail_nets]} {
    incr misses
  }
}

# Shift mode endpoints on this round's extraction. The first round mends them on its own estimate,
# which can be off by more than its margins: in run r40 the input of u_reg_file.u_request_sync.meta
# stood above the 0.06 ns hold margin there and missed by 0.007 ns at fast at sign-off. A round that
# finds a scan input or synchronizer input below the hold margin, or an SRAM output path below
# ECO_SIZE_MACRO_MARGIN, is not written unchanged, and mends them after its hold repair.
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] eco_shift_endpoints.tcl]
set shift_found [shift_endpoints size_$::env(ECO_SIZE_IN) {}]
set shift_hold [dict create]
dict for {name slacks} [dict get $shift_found hold] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} continue
  set lib_pin [get_property $pin lib_pin_name]
  if {$lib_pin eq "SCD" || ($lib_pin eq "D" && [string match *.meta* [get_property [get_cells -of_objects $pin] full_name]])} {
    dict set shift_hold $name $slacks
  }
}
set shift_macro [dict create]
dict for {name slack} [dict get $shift_found macro] {
  if {$slack < $::env(ECO_SIZE_MACRO_MARGIN)} {
    dict set shift_macro $name $slack
  }
}
utl::info FLW 950 [format "Shift mode on this round's extraction: %d scan or synchronizer inputs below %.3f ns of hold, %d SRAM output paths below %.3f ns." \
  [dict size $shift_hold] $::shift_hold_margin [dict size $shift_macro] $::env(ECO_SIZE_MACRO_MARGIN)]
if {[dict size $shift_hold] || [dict size $shift_macro]} {
  incr misses
}
step_done "Shift mode endpoints"

# SRAM pins within 10% of their slew or load limit on this round's extraction. The first round
# buffers them on its estimate, and the route can take one over: in run r41 the wire of
# u_hd_pair1.u_hd1_ram's B_DOUT[21] came out over the pin's 0.06 pF, which no round mended.
source [file join [file dirname [info script]] macro_pins.tcl]
set_mode func
set macro_pins [macro_pins_near_limit 0.1 0.1]
utl::info FLW 954 "SRAM pins within 10% of their slew or load limit on this round's extraction: [dict size $macro_pins]."
if {[dict size $macro_pins]} {
  incr misses
}

# Port registers past the far limit from their clock's mean on this round's extraction, near
# sign-off's 0.5 ns. The first round moves them on its estimate.
set ::port_skew_limit $::port_skew_far_limit
set port_far 0
set port_registers [port_skew_registers]
foreach clock {core_clk reg_clk} {
  set mine {}
  foreach inst $port_registers {
    if {[clock_arrival [$inst getName]/CLK $clock] ne ""} {
      lappend mine $inst
    }
  }
  set mean [port_skew_mean $mine $clock]
  if {$mean eq ""} continue
  foreach inst $mine {
    if {abs([clock_arrival [$inst getName]/CLK $clock] - $mean) > $::port_skew_limit} {
      incr port_far
    }
  }
}
utl::info FLW 989 [format "Port registers more than %.2f ns from their clock's mean on this round's extraction: %d." \
  $::port_skew_limit $port_far]
if {$port_far} {
  incr misses
}

# A layout that meets setup with the margin and hold in both modes, with no shift mode endpoint,
# SRAM pin or port register to mend and the shift groups within the trim's target or the trim off (ECO_SHIFT_TRIM),
# is written as it is
if {!$misses && !$shift_trim} {
  utl::info FLW 983 "Setup with its margin and hold are met in both modes, and no shift mode endpoint, SRAM pin or port register is to be mended; $::env(ECO_SIZE_IN) is written unchanged."
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
  exit
}
remove_fillers
set before [net_signatures]
set masters [cell_masters]

# Trim the shift branches on this extraction. They are shift-only, so the other modes' timing keeps.
if {$shift_trim} {
  shift_trim $shift_means
  step_done "Shift trim"
}

# Delay the register port branch as found above, and estimate its new nets on placement over the
# extraction, as the setup buffers below do
if {$reg_stages} {
  set reg_nets [reg_shift_add $reg_stages]
  estimate_parasitics -placement
  read_extracted
  foreach name [lsort -unique $reg_nets] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 1024 "No timing net $name to estimate after the register port stages."
    }
    est::estimate_parasitic_net $net
  }
  utl::info FLW 1025 "Register port branch: $reg_stages sg13g2_buf_16 stages added below its OR gate."
  step_done "Register port stages"
}

# Repeat the clock nets of the late tail found above
if {[dict size $tail_nets]} {
  set block [ord::get_db_block]
  set tail_new {}
  set count 0
  dict for {name delay} $tail_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round(($driver_x + $sum_x / [llength $loads]) / 2.0)}]
    set y [expr {round(($driver_y + $sum_y / [llength $loads]) / 2.0)}]
    incr count
    while {[$block findInst clock_tail_repeater_$count] ne "NULL"} {
      incr count
    }
    utl::info FLW 1028 [format "Clock tail: %s takes %.3f ns at slow to %d loads; an sg13g2_buf_16 repeats it at %.1f %.1f um." \
      $name $delay [llength $loads] [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    lappend tail_new $name [eco_buffer_loads sg13g2_buf_16 $net $loads $x $y clock_tail_repeater_$count]
  }
  estimate_parasitics -placement
  read_extracted
  foreach name [lsort -unique $tail_new] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 1029 "No timing net $name to estimate after the clock tail repeaters."
    }
    est::estimate_parasitic_net $net
  }
  step_done "Clock tail repeaters"
}

# Sizing alone keeps every net and its wires, so the extracted parasitics stay valid. No
# parasitics are estimated, and the resizer keeps the extracted ones of the nets at a resized cell.
foreach mode {func capture func} {
  set_mode $mode
  repair_timing -setup -setup_margin $::env(ECO_SIZE_SETUP_MARGIN) -sequence "sizeup" -verbose
}
# Drivers within 10% of their load limit on this extraction take the next drive strength of their
# kind, whose Liberty limit is higher. Run r30's extraction left _112104_ (sg13g2_inv_1) driving
# 307.6 fF against 300 fF, which no later round repaired.
source [file join [file dirname [info script]] macro_pins.tcl]
set_mode func
set upsized 0
dict for {name kind} [macro_pin_violations 1.0 0.1] {
  if {$kind ne "load" || ![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} continue
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> kind_name size]} continue
  foreach larger {2 4 8 16} {
    set master [[ord::get_db] findMaster $kind_name[expr {$size * $larger}]]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr upsized
      break
    }
  }
}
utl::info FLW 930 "Drivers near their load limit taken to a larger size: $upsized."
dict for {name master} $masters {
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    utl::info FLW 982 "Resized $name from $master to [[$inst getMaster] getName]."
  }
}
foreach mode {func capture} {
  report_mode $mode "After sizing"
}
step_done "Sizing"

# Add hold buffers. The nets that the repair adds are estimated on placement, and every other net
# keeps its extracted parasitics. The margin covers that estimate of the new nets.
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement
read_extracted

# Buffer the SRAM pins found near their limit and move the port registers, ahead of the hold repair,
# which then sees the new nets and arrivals
if {[dict size $macro_pins]} {
  utl::info FLW 958 "Buffered [macro_pin_buffers 0.1 0.1] SRAM pins on this round's extraction."
}
if {$port_far} {
  set_mode func
  utl::info FLW 998 "Moved [port_skew_repair] port registers' clock pins on this round's extraction."
}
if {[dict size $macro_pins] || $port_far} {
  estimate_parasitics -placement
  read_extracted
}
# Setup left below the margin after sizing, on the extraction: a driver on a path under the margin
# whose kind has no larger size and whose output slews over ECO_SETUP_BUFFER_SLEW (0.4 ns) at slow
# gets an sg13g2_buf_8 beside it that drives its loads. Both nets are estimated on placement. Such a
# driver is at its largest size with a long wire behind it, so sizing cannot help it, and
# repair_timing's buffer move fails on these layouts (RSZ-0075). An sg13g2_nand3_1 that drove a
# 480 um wire of 0.11 pF at 1.47 ns of slew was one; an sg13g2_nor2_2 that drove 0.076 pF at
# 0.498 ns of slew into u_ingress.ch_ready (a stage of 0.44 ns on the ch_valid input path) was
# another, below the first form's 0.6 ns, and held setup at 0.068 ns over three later rounds.
proc setup_driver_buffers {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done [dict create]
  set nets {}
  set serial 0
  foreach mode {func capture} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [dict exists $done [$inst getName]]} continue
        if {![regexp {^(.*_)(\d+)$} $master -> kind size]} continue
        set larger 0
        foreach factor {2 4 8 16} {
          if {[[ord::get_db] findMaster $kind[expr {$size * $factor}]] ne "NULL"} {
            set larger 1
          }
        }
        set slew [get_property $pin slew_max]
        if {$larger || $slew <= $::env(ECO_SETUP_BUFFER_SLEW)} continue
        dict set done [$inst getName] 1
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set load ""
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            set load $iterm
            break
          }
        }
        if {$load eq "" || [llength [$net getBTerms]]} continue
        incr serial
        lassign [$inst getLocation] x y
        # insert_buffer makes the names unique itself. The driver or the loads take the new net, so
        # both nets are found from their pins: the driver's short one and the loads' long one.
        set driver_iterm [$inst findITerm [get_property $pin lib_pin_name]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name setup_buffer_$serial -net_name setup_net_$serial
        set short [$driver_iterm getNet]
        set driven [$load getNet]
        if {$short eq "NULL" || $driven eq "NULL" || $short eq $driven} {
          utl::error FLW 1016 "No new net after the setup buffer on [$net getName]."
        }
        set buffer ""
        foreach iterm [$driven getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [[$iterm getInst] getName]
          }
        }
        set net $short
        utl::info FLW 1015 [format "Setup: %s (%s) slews %.3f ns at slow on a path under the margin; %s drives its loads." \
          [$inst getName] $master $slew $buffer]
        lappend nets [$net getName] [$driven getName]
      }
    }
  }
  return $nets
}
set setup_nets {}
set_mode func
if {[worst_slack -max -corner slow] < $::env(ECO_SIZE_SETUP_MARGIN)} {
  set setup_nets [setup_driver_buffers $::env(ECO_SIZE_SETUP_MARGIN)]
}
if {[llength $setup_nets]} {
  estimate_parasitics -placement
  read_extracted
  foreach name [lsort -unique $setup_nets] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 1017 "No timing net $name to estimate after the setup buffers."
    }
    est::estimate_parasitic_net $net
  }
  foreach mode {func capture} {
    report_mode $mode "After setup buffers"
  }
}
foreach mode {func capture} {
  set_mode $mode
  repair_timing -hold -hold_margin $::env(ECO_SIZE_HOLD_MARGIN) -setup_margin $::env(ECO_SIZE_SETUP_MARGIN) \
    -max_buffer_percent 1 -verbose
}
foreach mode {func capture} {
  report_mode $mode "After hold repair"
}
set_mode func
step_done "Hold repair"

# Mend the shift mode endpoints found on the extraction
if {[dict size $shift_macro]} {
  dout_moves $shift_macro
}
if {[dict size $shift_hold]} {
  shift_hold_delays $shift_hold
}
step_done "Shift mode endpoints mended"

source [file join [file dirname [info script]] eco_route.tcl]
