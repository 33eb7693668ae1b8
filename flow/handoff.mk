# Chimaera-ECC hand-off views

# Take the views from release 1.1's final database, or from release 1.0's with HANDOFF_RELEASE=1.0
HANDOFF_RELEASE ?= 1.1
HANDOFF_VARIANT = $(if $(filter 1.0,$(HANDOFF_RELEASE)),$(ECO_VARIANT),$(if $(filter 1.1,$(HANDOFF_RELEASE)),$(CLEAR_VARIANT),$(error HANDOFF_RELEASE must be 1.0 or 1.1)))
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/chimaera_ecc/$(HANDOFF_VARIANT)
# Each run empties this folder first
HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= $(NUM_CORES)

.PHONY: handoff

handoff:
	HANDOFF_JOBS=$(HANDOFF_JOBS) flow/handoff/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_DIR)
