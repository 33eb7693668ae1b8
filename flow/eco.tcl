# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

proc report_slack {stage} {
  utl::info FLW 991 [format "%s: setup %.3f ns (total %.3f ns) at slow, hold %.3f ns at slow and %.3f ns at fast, %d slew and %d load misses." \
    $stage [worst_slack -max -corner slow] [total_negative_slack -max] [worst_slack -min -corner slow] \
    [worst_slack -min -corner fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set ::step_start [clock seconds]
remove_fillers
set before [net_signatures]
set masters [cell_masters]

# Estimate every net on its global route, then annotate the extracted parasitics over the
# estimate. The repair then estimates again only the nets that it changes, and its buffering
# works along the global routes (without an estimate it fails with RSZ-0075). Extraction runs in an
# OpenROAD process of its own, because it rewrites the wires that it reads and the router then stops on
# them (DRT-1010).
global_route -start_incremental
estimate_parasitics -global_routing
proc read_eco_spef {} {
  foreach corner {slow fast} {
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    } else {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in_$corner.spef
    }
  }
}
read_eco_spef
report_slack "Before the ECO"
step_done "Reading the parasitics"

# Estimate every net again after an edit of the netlist by odb. The edits leave the parasitics of
# the nets they touched invalid, and the resizer then stops (EST-0104) unless every net is estimated
# again, first on placement and then on the global routes. Annotate the extracted parasitics again,
# and estimate the touched nets, whose extracted networks lack or keep a moved pin, on their global
# routes. Every net touched so far is estimated again each time, since reading the extraction
# again restores the old networks of the nets that kept their names.
set ::eco_touched {}
proc estimate_again {names} {
  lappend ::eco_touched {*}$names
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  read_eco_spef
  foreach name [lsort -unique $::eco_touched] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 966 "No timing net $name to estimate after the clock edits."
    }
    est::estimate_parasitic_net $net
  }
}

# Delay the register port branch for shift mode: one stage, measured, then the rest
source [file join [file dirname [info script]] reg_shift_offset.tcl]
set reg_flops [reg_branch_flops]
set reg_before [reg_shift_mean $reg_flops]
estimate_again [reg_shift_add 1]
set reg_step [expr {[reg_shift_mean $reg_flops] - $reg_before}]
if {$reg_step <= 0.0} {
  utl::error FLW 968 [format "A register port branch stage added %.3f ns." $reg_step]
}
set reg_stages [expr {max(1, round($::env(ECO_REG_SHIFT_OFFSET) / $reg_step))}]
if {$reg_stages > 1} {
  estimate_again [reg_shift_add [expr {$reg_stages - 1}]]
}
utl::info FLW 969 [format "Register port branch: %d stages of %.3f ns added, its flops now %.3f ns later at slow against %.3f ns set." \
  $reg_stages $reg_step [expr {[reg_shift_mean $reg_flops] - $reg_before}] $::env(ECO_REG_SHIFT_OFFSET)]
report_slack "After the register port branch delay"
step_done "Register port branch delay"

# Give each data clock gate whose output slews over 0.3 ns at slow an sg13g2_buf_8 beside it, ahead
# of the port register moves, which then see the new arrivals. sg13g2_slgcp_1 is the kit's only
# clock gate with a test enable. In run r29, u_bch_chien1.u_store_gate drove 0.101 pF at 0.642 ns, and its
# port register u_bch_chien1.coefficient[0][7] came 0.528 ns after the core_clk mean, with no clock net
# within 700 um that could take it. The scan clock unit's gates are balanced by their own steps.
set gate_nets {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*gcp*"] {
  if {[string match u_scan_clock.* [get_full_name $cell]]} continue
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  if {[get_property $pin slew_max] <= 0.3} continue
  set inst [sta::sta_to_db_inst $cell]
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set count [expr {[llength $gate_nets] / 2 + 1}]
  utl::info FLW 948 [format "Clock gate %s drives its net at %.3f ns of slew; an sg13g2_buf_8 beside it." \
    [get_full_name $cell] [get_property $pin slew_max]]
  lappend gate_nets [$net getName] [eco_buffer_loads sg13g2_buf_8 $net \
    [lsearch -all -inline -not -exact [$net getITerms] $output] {*}[$inst getLocation] clock_gate_buffer_$count]
}
if {[llength $gate_nets]} {
  estimate_again $gate_nets
}
report_slack "After the clock gate buffers"
step_done "Clock gate buffers"

# Give each clock net whose slew at slow on the extraction is within ECO_SLEW_MARGIN percent of the
# kit's limit an sg13g2_buf_16 halfway between its driver and its loads' centre. repair_design
# leaves clock nets alone. In run r40 the leaf net of u_bf_array.lane_group[3]'s data gate drove
# five split buffers up to 1,076 um away, and sign-off found 2.58 ns at clock_split_255/A against 2.507 ns.
# The kit's max_transition, as sign-off reports it
set clock_slew_limit 2.5074
set clock_slew_bound [expr {$clock_slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set repeated {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lappend loads $iterm
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "" || ![llength $loads] || $worst <= $clock_slew_bound} continue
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
  set count [expr {[llength $repeated] / 2 + 1}]
  utl::info FLW 910 [format "Clock net %s slews %.3f ns at slow on %d loads; an sg13g2_buf_16 repeats it at %.1f %.1f um." \
    [$net getName] $worst [llength $loads] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend repeated [$net getName] [eco_buffer_loads sg13g2_buf_16 $net $loads $x $y clock_repeater_$count]
}
if {[llength $repeated]} {
  estimate_again $repeated
}
report_slack "After the clock net repeaters"
step_done "Clock net repeaters"

# Bring the registers on port paths near their clock's mean arrival, in two passes
source [file join [file dirname [info script]] port_skew.tcl]
set moved [port_skew_repair]
incr moved [port_skew_repair]
utl::info FLW 964 "Moved $moved port registers' clock pins."
if {$moved} {
  estimate_again $::port_skew_changed
}
report_slack "After the port register moves"
step_done "Port register skew"

# Bring the four scan groups' mean shift arrivals together at slow and fast, on shift-only branches
source [file join [file dirname [info script]] eco_shift_balance.tcl]
estimate_again [shift_balance $::eco_touched]
report_slack "After the shift group balance"
step_done "Shift group balance"

# SRAM output registers near a miss of the shift mode bound, from shift mode timing at slow and
# fast, move beside their pins
source [file join [file dirname [info script]] eco_shift_endpoints.tcl]
set moved_nets [dout_moves [dict get [shift_endpoints 5 $::eco_touched] macro]]
if {[llength $moved_nets]} {
  estimate_again $moved_nets
}
report_slack "After the SRAM output register moves"
step_done "SRAM output register moves"

# Repair slew, load and fanout, then setup, then hold. The unbuffering move crashed the resizer on
# this layout (signal 11 in stitchTrees), so setup is repaired by sizing, pin swaps and buffering.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
report_slack "After repair_design"
step_done "repair_design"

# Give each SRAM pin that is still over its slew or load limit a buffer of its own
source [file join [file dirname [info script]] macro_pins.tcl]
utl::info FLW 965 "Buffered [macro_pin_buffers] SRAM pins."
report_slack "After the SRAM pin buffers"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer" -verbose
report_slack "After setup repair"
step_done "Setup repair"

# Setup is not repaired in capture mode here. Run r22eco3 did (the test controls and resets held
# as in capture mode), and the ECO's estimate gave capture 0.055 ns before and 0.145 ns after, and
# sign-off measured -0.176 ns on the internal paths (run r21, without it: -0.153 ns), while the
# input port paths of ch_data came out 0.19 ns short in func mode behind a new hold buffer.

# The SRAM inputs get more hold margin than the rest, as a larger hold uncertainty on the macros'
# clock pins for this repair only. Run r21's ECO repaired hold to 0.120 ns at fast on its estimate,
# and three SRAM data inputs came out at -0.020 ns once routed and extracted (u_hd_pair0.u_hd0_ram
# B_DIN[24]), while no other endpoint missed. A margin of 0.2 ns everywhere found 5,323 endpoints
# and added 3.1% of area in hold buffers (run r22eco1).
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(ECO_MACRO)"] \
  -filter "lib_pin_name =~ *CLK"]
# A pin's uncertainty replaces its clock's for setup too, so the pins carry the constraints' setup
# uncertainty as well, because the setup slack must not move. Run r22eco2 set hold alone, and the
# repair spent 0.21 ns of setup at the SRAM inputs.
set setup_before [worst_slack -max]
set_clock_uncertainty -setup $::env(ECO_SETUP_UNCERTAINTY) $macro_clock_pins
set_clock_uncertainty -hold [expr {$::env(ECO_HOLD_UNCERTAINTY) + $::env(ECO_MACRO_HOLD_MARGIN)}] $macro_clock_pins
if {abs([worst_slack -max] - $setup_before) > 1e-4} {
  utl::error FLW 970 [format "The SRAM clock pins' uncertainty moved the setup slack from %.4f to %.4f ns." \
    $setup_before [worst_slack -max]]
}
report_slack "With the SRAM clock pins' hold margin"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent 3 -verbose
unset_clock_uncertainty -setup -hold $macro_clock_pins
report_slack "After hold repair"
step_done "Hold repair"

# Size once more for setup, because run r22eco4's hold repair had put delay cells on paths that then missed
# setup once routed (u_bf_array.lane_group[2].hd_q[7] to u_bch_syndrome.partial[35])
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
report_slack "After the last setup repair"
step_done "Last setup repair"

# Delay ahead of the scan inputs that shift mode timing still puts near a hold miss. This follows
# the functional hold repair, which sees the scan paths inside a clock, with scan_en free, and
# leaves those between the register port and group 3 and those that the shift branches alone
# delay. Ahead of that repair, a trial of the ECO's first steps on r29's layout (without the register
# port delay and the shift balance) put 81 scan inputs within 0.06 ns; after it, run r30 mended 30.
# The report after it estimates every net changed since the extraction again, since reading the
# extraction again restores the old networks of the nets that the repairs buffered and that kept
# their names (run r30 reported -2.649 ns of setup after 30 delay cells from that alone).
set delay_nets [shift_hold_delays [dict get [shift_endpoints 6 [concat $::eco_touched [eco_changed_nets $before]]] hold]]
if {[llength $delay_nets]} {
  estimate_again [eco_changed_nets $before]
}
report_slack "After the shift mode hold delays"
step_done "Shift mode hold delays"

source [file join [file dirname [info script]] eco_route.tcl]
