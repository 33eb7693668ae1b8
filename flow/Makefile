# Chimaera-ECC flow targets

FLOW_VARIANT ?= base
PYTHON ?= $(or $(PYTHON_EXE),python3)
NUM_CORES ?= 8
FLOW_WORK := build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/chimaera_ecc/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/chimaera_ecc/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/chimaera_ecc/$(FLOW_VARIANT)
FLOW_MODES = func shift capture bist

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: flow-synth flow-floorplan flow-place flow-grt flow-cts flow-route flow-final flow-eco flow-eco-size flow-eco-finish flow-check flow-early \
  flow-ci flow-picture flow-final-picture

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-place:
	$(ORFS) place

# Start OpenROAD with -gui (offscreen), which the congestion heat map needs
flow-grt: flow-place
	$(ORFS) run RUN_SCRIPT=flow/global_route.tcl RUN_LOG_NAME_STEM=3_7_global_route \
	  OPENROAD_CMD="openroad -gui -exit -no_init -threads $(NUM_CORES)"

flow-cts: flow-place
	$(ORFS) cts

flow-route: flow-cts
	$(ORFS) route

# Fill, GDS, final netlist, parasitics and the flow's own report, then the slits of the supply taps,
# which the database cannot hold
flow-final: flow-route
	$(ORFS) finish
	$(PYTHON) flow/tap_slits.py $(FLOW_RESULTS)/6_final.gds

# Timing ECO on the routed layout, in a variant of its own. It starts from the route stage's
# database (ECO_START) of the run in ECO_SOURCE, on parasitics extracted from it for each corner
# (or slow.spef and fast.spef in ECO_SPEF_DIR), and ends with the final report and the GDS.
ECO_VARIANT ?= eco
ECO_SOURCE ?= $(FLOW_RESULTS)
ECO_START ?= 5_route
ECO_WORK ?= $(FLOW_WORK)
ECO_SPEF_DIR ?=
ECO_HOLD_MARGIN ?= 0.12
# Added hold margin at the SRAM inputs (flow/eco.tcl). Run r21's ECO repaired hold to 0.120 ns at
# fast on its estimate, and three SRAM data inputs came out at -0.020 ns once routed and extracted
ECO_MACRO_HOLD_MARGIN ?= 0.1
ECO_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
# The clock uncertainties of constraints/functional.sdc, which the SRAM clock pins repeat
ECO_SETUP_UNCERTAINTY = 0.21
ECO_HOLD_UNCERTAINTY = 0.05
# The ECO estimates the nets that it changes on their global routes. Run r17eco met setup by
# 0.000 ns in that estimate and missed by 0.336 ns at sign-off, so it repairs to a margin
ECO_SETUP_MARGIN ?= 0.3
ECO_SLEW_MARGIN ?= 20
# Delay of the register port branch added at slow for shift mode, on the ECO's estimate
# (flow/reg_shift_offset.tcl). Run r22eco3 set 0.25 ns and got three stages of 0.092 ns by the
# estimate, which sign-off measured as 0.385 ns at slow and 0.157 ns at fast. The paths into group 3
# then met hold with 0.077 ns to spare, and the path back from u_reg_file.ack_toggle missed by
# 0.075 ns at slow. Two stages sit in the middle of that window.
ECO_REG_SHIFT_OFFSET ?= 0.18
# How much earlier than the rest of group 3 at fast the later rounds let the register port's flops be in
# shift mode, on their extraction (flow/eco_size.tcl)
ECO_REG_SHIFT_EARLY ?= 0.1
# The later rounds repeat the longest clock stage of each core_clk register that arrives more than this
# after the earliest one at slow, on their extraction (flow/eco_size.tcl)
ECO_CLOCK_TAIL ?= 1.3
ECO_CAP_MARGIN ?= 20
# Margins of the later rounds (flow/eco_size.tcl), which repair on extracted parasitics. A round
# sizes up whenever setup is under its margin, so that the worst paths lose the sg13g2_buf_1
# fanout buffers that the earlier repairs leave wherever slack is positive (run record "Review of
# release 1.1, run time and weak drivers on run r25"), and sign-off's setup slack reaches the 0.1 ns
# that release 1.2 targets. Hold covers the placement estimate of the nets of its new buffers.
ECO_SIZE_SETUP_MARGIN ?= 0.15
# Slew at slow above which a driver at its largest size on a path under that margin gets a buffer
ECO_SETUP_BUFFER_SLEW ?= 0.4
ECO_SIZE_HOLD_MARGIN ?= 0.03
# The later rounds measure the shift groups' means on their extraction and, with ECO_SHIFT_TRIM = 1,
# trim the shift branches. The trim is off by default: in runs r34 and r35 its changes, measured in
# place, came out up to 0.1 ns otherwise once legalized and routed (group 0 0.05 ns later instead of
# 0.044 ns earlier after its driver swap), and the spread at slow went from 0.085 to 0.148 and
# 0.137 ns.
ECO_SHIFT_TRIM ?= 0
# The later rounds also time shift mode on their extraction and move the registers of SRAM output
# paths below this slack beside their pins, as the first round does below 0.25 ns on its estimate
ECO_SIZE_MACRO_MARGIN ?= 0.1
# Sign-off scales the extracted capacitance by these factors at its slow and fast corners
ECO_CAP_SCALE ?= slow 1.12 fast 0.88
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/chimaera_ecc/$(ECO_VARIANT)
ORFS_ECO = ECO_SIZE_SETUP_MARGIN=$(ECO_SIZE_SETUP_MARGIN) ECO_SETUP_BUFFER_SLEW=$(ECO_SETUP_BUFFER_SLEW) ECO_SIZE_HOLD_MARGIN=$(ECO_SIZE_HOLD_MARGIN) ECO_SHIFT_TRIM=$(ECO_SHIFT_TRIM) ECO_SIZE_MACRO_MARGIN=$(ECO_SIZE_MACRO_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MACRO_HOLD_MARGIN=$(ECO_MACRO_HOLD_MARGIN) ECO_MACRO=$(ECO_MACRO) ECO_SETUP_UNCERTAINTY=$(ECO_SETUP_UNCERTAINTY) ECO_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) ECO_REG_SHIFT_OFFSET=$(ECO_REG_SHIFT_OFFSET) ECO_REG_SHIFT_EARLY=$(ECO_REG_SHIFT_EARLY) ECO_CLOCK_TAIL=$(ECO_CLOCK_TAIL) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_CAP_SCALE="$(ECO_CAP_SCALE)" \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

# Run a later ECO round from the layout $(1) in the variant's results to $(2). A layout that meets
# setup and hold is copied unchanged.
define eco_size_round
	ECO_LAYOUT=$(1) $(ORFS_ECO) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(1)_extract
	ECO_SIZE_IN=$(1) ECO_OUTPUT=$(2) $(ORFS_ECO) run RUN_SCRIPT=flow/eco_size.tcl \
	  RUN_LOG_NAME_STEM=5_eco_size_$(2)
endef
ECO_SIZE_OUT ?= 6_1_fill
flow-eco-size:
	$(call eco_size_round,$(ECO_SIZE_IN),$(ECO_SIZE_OUT))

flow-eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE)/$(ECO_START).odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(ECO_SOURCE)/$(ECO_START).sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/scan_chains.txt $(ECO_RESULTS)/
	$(if $(ECO_SPEF_DIR),,ECO_LAYOUT=5_eco_in $(ORFS_ECO) run RUN_SCRIPT=flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_eco_extract_in)
	# The shift mode sessions read the input's parasitics under the extraction's names
	$(if $(ECO_SPEF_DIR),cp $(ECO_SPEF_DIR)/slow.spef $(ECO_RESULTS)/5_eco_in_slow.spef)
	$(if $(ECO_SPEF_DIR),cp $(ECO_SPEF_DIR)/fast.spef $(ECO_RESULTS)/5_eco_in_fast.spef)
	ECO_OUTPUT=5_eco_1 ECO_SPEF_DIR=$(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR))) $(ORFS_ECO) run \
	  RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(MAKE) --no-print-directory flow-eco-finish

# Later rounds from the first round's layout ($(ECO_ROUND)_1), final report and GDS
ECO_ROUND ?= 5_eco
flow-eco-finish:
	$(call eco_size_round,$(ECO_ROUND)_1,$(ECO_ROUND)_2)
	$(call eco_size_round,$(ECO_ROUND)_2,$(ECO_ROUND)_3)
	$(call eco_size_round,$(ECO_ROUND)_3,6_1_fill)
	$(MAKE) --no-print-directory flow-eco-final

# The final extraction, report and GDS of the later rounds' layout (6_1_fill), with the tap slits
.PHONY: flow-eco-final flow-eco-more
flow-eco-final:
	ECO_LAYOUT=6_1_fill $(ORFS_ECO) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract_out
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(PYTHON) flow/tap_slits.py $(ECO_RESULTS)/6_final.gds

# One more later round on a finished ECO's layout, which is kept as 6_1_fill_before, then the final
# steps. make signoff does not run it; a run record names the runs that did.
flow-eco-more:
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill_before.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill_before.sdc
	$(call eco_size_round,6_1_fill_before,6_1_fill)
	$(MAKE) --no-print-directory flow-eco-final

# Fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply, a miss of the floorplan targets or a broken or unbalanced scan chain
flow-check: flow-place
	@set -e; for mode in $(FLOW_MODES); do \
	  echo "Checking constraints of $$mode mode"; \
	  CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_MODE=$$mode \
	    $(ORFS) run RUN_SCRIPT=flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode > /dev/null; \
	  if grep -i -E "warning|error" $(FLOW_LOGS)/check_$$mode.log; then \
	    echo "FLOW CHECK FAIL: $$mode constraints, see $(FLOW_LOGS)/check_$$mode.log"; exit 1; \
	  fi; \
	done
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
	  $(ORFS) run RUN_SCRIPT=flow/check_physical.tcl RUN_LOG_NAME_STEM=check_physical
	FLOORPLAN_ODB=$(FLOW_RESULTS)/3_place.odb \
	  $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
	  $(ORFS) run RUN_SCRIPT=scripts/check_scan_chains.tcl RUN_LOG_NAME_STEM=check_scan_chains
	@echo "FLOW CHECK PASS"

flow-early: flow-place
	signoff run signoff/chimaera_ecc.toml --early $(FLOW_RESULTS)/3_place.odb

flow-ci: flow-check flow-early

flow-picture: flow-grt
	python3 flow/picture.py $(FLOW_RESULTS)/3_7_place.def $(FLOW_REPORTS) $(FLOW_REPORTS)/3_7_congestion.csv

# Picture of the final layout: cells, macros and pins
flow-final-picture: flow-final
	python3 flow/picture.py $(FLOW_RESULTS)/6_final.def $(FLOW_REPORTS)

# Functional ECO on a signed-off final layout (FUNCTION_SOURCE), in a variant of its own. The changed
# registers' fan-in cones come from the new RTL's netlist (FUNCTION_SYNTH), and the registers are named
# by FUNCTION_REGISTERS. Sizing rounds on extracted parasitics follow, as in the timing ECO.
FUNCTION_VARIANT ?= function
FUNCTION_SOURCE ?= $(FLOW_WORK)/results/ihp-sg13g2/chimaera_ecc/$(ECO_VARIANT)
FUNCTION_SYNTH ?=
FUNCTION_REGISTERS ?=
FUNCTION_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/chimaera_ecc/$(FUNCTION_VARIANT)
FUNCTION_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(ECO_MACRO)_typ_1p20V_25C.lib

.PHONY: flow-function-start flow-function-edit flow-function
flow-function-start:
	@test -n "$(FUNCTION_SYNTH)" -a -n "$(FUNCTION_REGISTERS)" || \
	  { echo "FUNCTION_SYNTH and FUNCTION_REGISTERS must be set"; exit 1; }
	mkdir -p $(FUNCTION_RESULTS)
	cp $(FUNCTION_SOURCE)/6_final.odb $(FUNCTION_RESULTS)/5_function_in.odb
	cp $(FUNCTION_SOURCE)/6_final.sdc $(FUNCTION_RESULTS)/5_function_in.sdc
	cp $(FUNCTION_SOURCE)/6_1_fill_slow.spef $(FUNCTION_RESULTS)/5_function_in_slow.spef
	cp $(FUNCTION_SOURCE)/6_1_fill_fast.spef $(FUNCTION_RESULTS)/5_function_in_fast.spef
	cp $(FUNCTION_SOURCE)/scan_chains.txt $(FUNCTION_RESULTS)/
	cp $(FUNCTION_SYNTH) $(FUNCTION_RESULTS)/1_2_yosys.v
	yosys -q -p "$(foreach lib,$(FUNCTION_LIBS),read_liberty -lib $(lib);) read_verilog $(FUNCTION_RESULTS)/1_2_yosys.v; \
	  write_json $(FUNCTION_RESULTS)/1_2_yosys.json"
	python3 flow/eco_cone.py $(FUNCTION_RESULTS)/1_2_yosys.json $(FUNCTION_RESULTS)/cone.tcl \
	  --registers $(foreach register,$(FUNCTION_REGISTERS),'$(register)')

# The edit, then one repair of timing and electrical on its extracted parasitics, which may buffer
flow-function-edit:
	ECO_FUNCTION_IN=5_function_in ECO_CONE=$(abspath $(FUNCTION_RESULTS))/cone.tcl ECO_OUTPUT=5_function_edit \
	  $(ORFS_ECO) run RUN_SCRIPT=flow/eco_function.tcl RUN_LOG_NAME_STEM=5_function_edit
	ECO_LAYOUT=5_function_edit $(ORFS_ECO) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_function_edit_extract
	ECO_SIZE_IN=5_function_edit ECO_OUTPUT=5_function_1 $(ORFS_ECO) run RUN_SCRIPT=flow/eco_function_repair.tcl \
	  RUN_LOG_NAME_STEM=5_function_repair

flow-function: flow-function-start
	$(MAKE) --no-print-directory flow-function-edit flow-eco-finish ECO_VARIANT=$(FUNCTION_VARIANT) ECO_ROUND=5_function
