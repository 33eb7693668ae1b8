# Scan shift mode

# Select the group clocks of test mode with the shift gates open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while shifting, since the reset synchronizers are bypassed
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# The tester stops reg_clk while shifting
set_case_analysis 0 [get_ports reg_clk]

# Keep core_clk out of the group clocks. test_mode and scan_en hold the core_clk gates closed, but
# the timer's clock network does not follow the latch in the gate, and would put core_clk on every
# flop beside its shift clock.
set_disable_timing -from CLK -to GCLK [get_cells {u_scan_clock.gen_group*.u_core_gate.u_cell}]

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name scan_clk -period 10.0 [get_ports scan_clk]

# The divider flops toggle on both edges of scan_clk, giving four 20 ns phases that rise at 0, 5, 10
# and 15 ns. Each phase is declared on the output of its shift gate, after the divider flop, so that
# the tree builder sees a gate and not a register output as the root. Phase 3 also clocks the
# register port through its own gate.
create_generated_clock -name shift_clk0 -source [get_ports scan_clk] -edges {1 3 5} \
  [get_pins {u_scan_clock.gen_group\[0\].u_shift_gate.u_cell/GCLK}]
create_generated_clock -name shift_clk1 -source [get_ports scan_clk] -edges {2 4 6} \
  [get_pins {u_scan_clock.gen_group\[1\].u_shift_gate.u_cell/GCLK}]
create_generated_clock -name shift_clk2 -source [get_ports scan_clk] -edges {3 5 7} \
  [get_pins {u_scan_clock.gen_group\[2\].u_shift_gate.u_cell/GCLK}]
create_generated_clock -name shift_clk3 -source [get_ports scan_clk] -edges {4 6 8} \
  [get_pins {u_scan_clock.gen_group\[3\].u_shift_gate.u_cell/GCLK u_scan_clock.u_reg_shift_gate.u_cell/GCLK}]

# The macros keep core_clk, which the tester stops while scan_clk runs
create_clock -name core_clk -period 7.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/environment.sdc

# Scan data: chain k shifts on the clock of group k/4, with 40% of the shift period each way
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [at_mean_arrival shift_clk[expr {$chain / 4}]]
  set_input_delay {*}$clock -max 8.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 8.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Functional ports: the channel port registers shift in group 1 and every other port register in
# group 3, with the same 40% each way
set group1 [at_mean_arrival shift_clk1]
set group3 [at_mean_arrival shift_clk3]
set channel_in [get_ports {ch_data[*] ch_valid ch_last}]
set_input_delay {*}$group1 -max 8.0 $channel_in
set_input_delay {*}$group1 -min 0.0 $channel_in
set_output_delay {*}$group1 -max 8.0 [get_ports ch_ready]
set_output_delay {*}$group1 -min 0.0 [get_ports ch_ready]
set other_in [get_ports {pl_ready st_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$group3 -max 8.0 $other_in
set_input_delay {*}$group3 -min 0.0 $other_in
set other_out [get_ports {pl_data[*] pl_valid pl_last st_word[*] st_valid reg_ack reg_rdata[*] mbist_done mbist_fail}]
set_output_delay {*}$group3 -max 8.0 $other_out
set_output_delay {*}$group3 -min 0.0 $other_out

# Macro crossings
# core_clk is stopped while shifting, so the paths from the macros' outputs to the shifting flops
# carry nothing. They are bounded like a crossing. No path runs the other way in this mode, since
# scan_en holds every macro enable low.
set shift_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $shift_clocks
# With core_clk stopped, the hold checks from the macros to the shifting flops mean nothing
set_false_path -hold -from [get_clocks core_clk] -to $shift_clocks

# Functional data into the scan flops and the data clock gates
# While shifting, every scan flop captures its scan input SCD and never D, and every clock gate
# outside the scan clock unit is open whatever its GATE input. scan_en, held at 1 above, drives the
# SCE pin of each scan flop and of each of those gates through buffers only (the own scan chain
# check walks every such enable back to the port and fails otherwise), and the gate-level shift run
# moves every chain through unchanged while the functional logic toggles. The paths into the D and
# GATE pins therefore carry nothing in this mode. Between shift groups they would have only the
# 5 ns between two phases. Their setup checks from the shift clocks are removed, while the bound on
# the macro paths above and every hold check stay.
set shift_unused_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] \
  -filter "lib_pin_name == D"]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
  if {![string match u_scan_clock.* [get_full_name $cell]]} {
    lappend shift_unused_pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  }
}
set_false_path -setup -from $shift_clocks -to $shift_unused_pins
