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
	signoff own-checks clean

help:
	@echo "make ci          checks of every landing (model, bench, mutants, flow to placement, early sign-off)"
	@echo "make signoff     build release 1.2.1 from RTL to GDS, run the release sign-off and its own checks"
	@echo "make signoff-record  sign-off figures of the final layout into runs/signoff.csv"
	@echo "make own-checks  scan chains and shift, four-state reset, hold buffers, TopMetal2 spacing, IR drop"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make bench       sign-off lock, design and bench checks on the RTL"
	@echo "make place       flow through global and detailed placement"
	@echo "make handoff     hand-off views of the final layout"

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
# (variant eco) make the layout, which then gets the sign-off command, its own checks and the release
# run. Every verdict is printed before the outcome (PASS, OPEN or FAIL) on the last line.
signoff:
	scripts/machine.sh "make signoff start"
	$(MAKE) --no-print-directory flow-final flow-check
	scripts/machine.sh "make signoff, flow-eco start"
	$(MAKE) --no-print-directory flow-eco
	env -u SIGNOFF_STEPS THREADS=$(THREADS) scripts/signoff_release.sh

# Sign-off figures of the final layout into runs/signoff.csv, in a run of its own: the release run of
# make signoff compares with them
.PHONY: signoff-record
signoff-record:
	signoff run $(CONFIG) -j $(THREADS) --record --out build/signoff/chimaera_ecc_record

own-checks:
	FLOW_RESULTS=$(FLOW_RESULTS) scripts/own_checks.sh

# Release 1.1's RTL synthesized as at its release: the tree of commit db66d0f with its patches,
# synthesized by that commit's own clear-synth target. Release 1.2's make signoff (3bce1a4) proved
# its final netlist against it. From release 1.2.1 on, the register port differs from release 1.1's
# by design, so make signoff no longer runs that proof; equiv-1v1 runs it on demand.
RELEASE_1V1_COMMIT := db66d0f
RELEASE_1V1_TREE := build/release_1v1/source
.PHONY: release-1v1-synth
release-1v1-synth:
	rm -rf $(RELEASE_1V1_TREE)
	mkdir -p $(RELEASE_1V1_TREE)
	git archive $(RELEASE_1V1_COMMIT) | tar -x -C $(RELEASE_1V1_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_1V1_TREE) clear-synth NUM_CORES=$(NUM_CORES)

.PHONY: equiv-1v1
equiv-1v1:
	signoff run signoff/chimaera_ecc_1v1_equiv.toml --only equiv -j $(THREADS) --out build/signoff/chimaera_ecc_1v1_equiv

# Clock network power and insertion delay by part, from a sign-off output folder
BREAKDOWN_OUT ?= build/clock_breakdown
.PHONY: clock-breakdown
clock-breakdown:
	@test -n "$(BREAKDOWN_SIGNOFF)" || { echo "Set BREAKDOWN_SIGNOFF to a sign-off output folder"; exit 1; }
	python3 scripts/clock_breakdown.py --signoff $(abspath $(BREAKDOWN_SIGNOFF)) --checkout $(CURDIR) --out $(abspath $(BREAKDOWN_OUT)) --threads 4

# Kit antenna deck made stricter as in signoff help closing (a driver joined only by a higher metal
# does not count), run on a final GDS. Markers are reported, not failed.
ANTENNA_GDS ?= build/flow/results/ihp-sg13g2/chimaera_ecc/eco/6_final.gds
ANTENNA_OUT ?= build/antenna_strict
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict
antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_OUT) $(ANTENNA_THREADS)

# Clock nets' reach from their drivers and their crossings of the macro columns, on a final layout
CLOCK_REACH_ODB ?= build/flow/results/ihp-sg13g2/chimaera_ecc/eco/6_final.odb
CLOCK_REACH_OUT ?= build/clock_reach
.PHONY: clock-reach
clock-reach:
	mkdir -p $(CLOCK_REACH_OUT)
	set -o pipefail; CHECK_ODB=$(abspath $(CLOCK_REACH_ODB)) REACH_OUT=$(abspath $(CLOCK_REACH_OUT))/clock_reach.csv \
	  openroad -exit -no_init -threads 2 scripts/clock_reach.tcl | tee $(CLOCK_REACH_OUT)/clock_reach.txt

# SRAM output registers' distance from their read pins
SRAM_REGISTERS_ODB ?= build/flow/results/ihp-sg13g2/chimaera_ecc/eco/6_final.odb
.PHONY: sram-registers
sram-registers:
	CHECK_ODB=$(SRAM_REGISTERS_ODB) openroad -no_init -exit -threads 2 scripts/sram_register_reach.tcl

# Standard-cell area by class at placement and on the final layout, from the flow's stage databases
# (base and eco variants). AREA_SIGNOFF_JSON may name sign-off's report.json of the same layout,
# whose cell_area_um2 the classes must then match.
AREA_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/chimaera_ecc
AREA_OUT ?= build/area_breakdown
AREA_SIGNOFF_JSON ?=
.PHONY: area-breakdown
area-breakdown:
	mkdir -p $(AREA_OUT)
	set -o pipefail; AREA_RESULTS=$(abspath $(AREA_RESULTS)) AREA_CSV=$(abspath $(AREA_OUT))/area_breakdown.csv \
	  AREA_SIGNOFF_JSON=$(if $(AREA_SIGNOFF_JSON),$(abspath $(AREA_SIGNOFF_JSON))) \
	  openroad -exit -no_init -threads 4 scripts/area_breakdown.tcl | tee $(AREA_OUT)/area_breakdown.txt

# Picture of the final layout's clock tree, by part
CLOCK_PICTURE_DEF ?= build/flow/results/ihp-sg13g2/chimaera_ecc/eco/6_final.def
.PHONY: clock-picture
clock-picture:
	python3 scripts/clock_picture.py $(CLOCK_PICTURE_DEF) build/clock_tree.png

clean:
	rm -rf build/flow build/signoff build/bench
