# Scan capture mode

# Select the group clocks of test mode with the shift gates closed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds both resets released during capture, since the reset synchronizers are bypassed
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

source constraints/functional.sdc
