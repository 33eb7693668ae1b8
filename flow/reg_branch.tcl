# Register port clock branch

source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

# Find group 3's port registers on its core branch
set skip {^(core_clk|reg_clk|scan_clk|core_rst_n|reg_rst_n|test_mode|scan_en|scan_in|scan_out)}
set group3_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp $skip [$bterm getName]] || [$bterm getNet] eq "NULL" || [[$bterm getNet] isSpecial]} continue
  foreach inst [port_flops $bterm] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[scan_group_of_net $net] == 3 && [scan_root_of_net $net] eq "core"} {
      lappend group3_ports $inst
    }
  }
}
set reg_flops [reg_branch_flops]
if {![llength $group3_ports] || ![llength $reg_flops]} {
  utl::error FLW 988 "Found [llength $group3_ports] port registers of group 3 and [llength $reg_flops] register port flops."
}

# Measure the gap below the two OR gates. Sign-off's port skew compares the register port's flops with
# group 3's port registers, which sit at the far ends of group 3's branch, not at its mean.
set group3_root "u_scan_clock.gen_group\\\[3\\\].u_merge.u_cell/X"
set reg_root "u_scan_clock.u_reg_merge.u_cell/X"
set group3_insertion [branch_insertion $group3_ports core_clk $group3_root]
set reg_insertion [branch_insertion $reg_flops reg_clk $reg_root]
set gap [expr {$group3_insertion - $reg_insertion}]
utl::info FLW 986 [format "Insertion below the OR gate at slow: group 3's %d port registers %.3f ns, register port's %d flops %.3f ns." \
  [llength $group3_ports] $group3_insertion [llength $reg_flops] $reg_insertion]

# Extend the branch's delay chain, if any, from its end. Each stage's delay is measured as it is
# added, so the loop needs no parasitics for the new nets.
set start [group_clock_cell u_scan_clock.u_reg_merge.u_cell]
while {1} {
  set loads [lsearch -all -inline -not -exact [[[$start findITerm X] getNet] getITerms] [$start findITerm X]]
  if {[llength $loads] != 1} break
  set next [[lindex $loads 0] getInst]
  if {![string match clk_reg_port_delay_* [$next getName]]} break
  set start $next
}
set start_pin "[$start getName]/X"
set end $start
set added 0.0
set stages 0
foreach {master step} {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_16 0.06} {
  while {$gap - $added > $step && $stages < 60} {
    set end [delay_clock_branch $end clk_reg_port $master]
    incr stages
    set added [expr {[clock_arrival [$end getName]/X reg_clk] - [clock_arrival $start_pin reg_clk]}]
  }
}
utl::info FLW 987 [format "Register port branch: %d stages added, %.3f ns against a gap of %.3f ns." \
  $stages $added $gap]

# Estimate the new nets before any later step edits the tree: remove_buffers stops on nets that
# carry no estimate (EST-0104)
estimate_parasitics -placement
