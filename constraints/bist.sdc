# Memory BIST mode

# The BIST sequencer and the pattern logic beside the macros run on core_clk with the test
# controls low, so this mode times exactly as the functional one.
source constraints/func.sdc
