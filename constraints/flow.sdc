# Flow constraints

# Hold test_mode at its functional value and leave scan_en free, so that placement, the clock tree
# and routing repair hold on the scan paths too. Sign-off times each mode with its own file.
set_case_analysis 0 [get_ports test_mode]

source constraints/functional.sdc

# Each group clock's OR gate merges a core_clk or reg_clk branch and a shift clock branch, whose
# gates scan_en never opens together. With scan_en free the timer would infer a gating check
# between the two clocks at the OR gate, which no mode has, so the flow leaves it out.
set_disable_inferred_clock_gating [get_cells {u_scan_clock.gen_group*.u_merge.u_cell u_scan_clock.u_reg_merge.u_cell}]
