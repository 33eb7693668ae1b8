# Chimaera-ECC hand-off views

# Take the views from the ECO's final database, the layout that sign-off judges
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/chimaera_ecc/$(ECO_VARIANT)
# Each run empties this folder first
HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= $(NUM_CORES)

.PHONY: handoff

handoff:
	HANDOFF_JOBS=$(HANDOFF_JOBS) flow/handoff/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_DIR)
