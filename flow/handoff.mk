# Chimaera-ECC hand-off views
#
# Build every view from the signed-off layout, the ECO's final database. Set HANDOFF_RESULTS to take
# another variant's results folder. Each run empties HANDOFF_DIR first.

HANDOFF_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/chimaera_ecc/$(ECO_VARIANT)
HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= $(NUM_CORES)

.PHONY: handoff

handoff:
	HANDOFF_JOBS=$(HANDOFF_JOBS) flow/handoff/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_DIR)
