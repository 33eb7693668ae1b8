# Chimaera-ECC build

SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/chimaera_ecc.toml
export TMPDIR := /tmp

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow NUM_CORES=$(THREADS)
RESULTS := build/flow/results/ihp-sg13g2/chimaera_ecc/base

.PHONY: help vectors selftest bench mutants coverage units synth floorplan place grt cts route final \
	early check-floorplan ci signoff clean

help:
	@echo "make ci          checks of every landing (model, bench, mutants, flow to placement, early sign-off)"
	@echo "make signoff     rebuild everything to GDS and run the full sign-off and the own checks"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make bench       sign-off lock, design and bench checks on the RTL"
	@echo "make place       flow through global and detailed placement"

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
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

grt:
	$(ORFS) grt

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: place
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Continuous integration
ci:
	scripts/ci_checks.sh

# Full sign-off from a clean checkout
signoff: final
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/chimaera_ecc

clean:
	rm -rf build/flow build/signoff build/bench
