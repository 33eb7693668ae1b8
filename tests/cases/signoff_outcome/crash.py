# Stand-in step command for tests/signoff_outcome: a check that crashes after its first line
# (a Python traceback, exit status 1, no verdict line)
print("Reading build/signoff/chimaera_ecc/report.json")
figures = {}
print(figures["clock_arrival_shift_clk0_shift_slow_1p08V_125C_ns"])
