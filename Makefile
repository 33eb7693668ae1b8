# Chimaera-ECC build

SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/chimaera_ecc.toml
export TMPDIR := /tmp
.DEFAULT_GOAL := help

# Flow targets (flow-synth, flow-place, flow-grt, flow-check, flow-early, flow-picture)
include flow/Makefile
include flow/handoff.mk

.PHONY: help vectors selftest bench mutants coverage units synth floorplan place grt cts early check-floorplan ci \
	signoff own-checks clean clear-tree clear-synth clear-bench

help:
	@echo "make ci          checks of every landing (model, bench, mutants, flow to placement, early sign-off)"
	@echo "make signoff     rebuild release 1.0 to GDS, make release 1.1 by functional ECO, sign off both"
	@echo "make own-checks  scan chains and shift, four-state reset, hold buffers, TopMetal2 spacing, IR drop"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make bench       sign-off lock, design and bench checks on the RTL"
	@echo "make place       flow through global and detailed placement"
	@echo "make clear-tree  copy the tree and apply release 1.1's patches from eco/"
	@echo "make clear-bench sign-off lock, design and bench checks of release 1.1's patched copy"
	@echo "make handoff     hand-off views of release 1.1 (HANDOFF_RELEASE=1.0 for release 1.0)"

# Reference model and vectors
vectors:
	cd model && python3 gen_cases.py

selftest:
	cd model && python3 selftest.py

# Function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

units:
	tb/unit/run_units.sh

# Flow stages
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
grt: flow-grt
cts: flow-cts
early: flow-early
check-floorplan: flow-check

# Continuous integration
ci:
	THREADS=$(THREADS) scripts/ci_checks.sh

# Full sign-off from a clean checkout: the flow to GDS, the placed-design checks and the timing ECO
# (variant eco) make release 1.0's layout. Release 1.0 is then signed off beside the functional ECO
# of release 1.1 (variant clear), which is signed off after it. Each release gets the sign-off
# command, its own checks and the release run, and every verdict is printed before the target fails.
signoff: clear-synth flow-final flow-check
	$(MAKE) --no-print-directory flow-eco
	THREADS=$(THREADS) scripts/signoff_releases.sh

own-checks:
	FLOW_RESULTS=$(FLOW_RESULTS) scripts/own_checks.sh

# Release 1.1: the counter-clearing change as patches in eco/, applied to a copy of the tree
CLEAR_DIR := build/clear
CLEAR_TREE := $(CLEAR_DIR)/tree
CLEAR_PATCHES := $(sort $(wildcard eco/counter_clear_*.patch))
CLEAR_CONFIG := signoff/chimaera_ecc_clear.toml

clear-tree:
	rm -rf $(CLEAR_TREE)
	mkdir -p $(CLEAR_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(CLEAR_TREE)
	@for patch in $(CLEAR_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -d $(CLEAR_TREE) < $$patch || exit 1; \
	done
	python3 scripts/clear_design.py $(CLEAR_TREE)/design.json $(CLEAR_TREE) > $(CLEAR_DIR)/design.json

# Synthesize the patched RTL with the settings of release 1.0, in the copy's own build folder
clear-synth: clear-tree
	$(MAKE) --no-print-directory -C $(CLEAR_TREE) flow-synth FLOW_VARIANT=clear NUM_CORES=$(NUM_CORES)

clear-bench: clear-tree
	signoff run $(CLEAR_CONFIG) --only lock,design,bench --out build/signoff/clear_bench

clean:
	rm -rf build/flow build/signoff build/bench build/clear
