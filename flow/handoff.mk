# Chimaera-ECC hand-off views
#
# Build every view from the final database in FLOW_RESULTS, for example
# 'make handoff FLOW_RESULTS=build/flow/results/ihp-sg13g2/chimaera_ecc/eco'. Each run empties
# HANDOFF_DIR first.

HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= $(NUM_CORES)

.PHONY: handoff

handoff:
	HANDOFF_JOBS=$(HANDOFF_JOBS) flow/handoff/handoff.sh $(FLOW_RESULTS) $(HANDOFF_DIR)
