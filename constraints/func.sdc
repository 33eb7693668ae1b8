# Functional mode

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/functional.sdc
