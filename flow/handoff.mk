# Chimaera-ECC hand-off views

# Take the views from the timing ECO's final database
HANDOFF_VARIANT ?= $(ECO_VARIANT)
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/chimaera_ecc/$(HANDOFF_VARIANT)
# Each run empties this folder first
HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= $(NUM_CORES)

.PHONY: handoff

handoff:
	HANDOFF_JOBS=$(HANDOFF_JOBS) flow/handoff/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_DIR)
