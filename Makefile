# Chimaera-ECC build

SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/chimaera_ecc.toml
export TMPDIR := /tmp
.DEFAULT_GOAL := help

# Flow targets (flow-synth, flow-place, flow-grt, flow-check, flow-early, flow-picture)
include flow/Makefile

.PHONY: help vectors selftest bench mutants coverage units synth floorplan place grt cts early check-floorplan ci \
	signoff clean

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

# Full sign-off from a clean checkout. The flow is scripted through the clock tree; detailed
# routing, fill and GDS are not, so this target stops there and fails.
signoff: flow-cts
	@echo "make signoff: detailed routing, fill and GDS are not scripted yet; no full sign-off run"
	@exit 1

clean:
	rm -rf build/flow build/signoff build/bench
