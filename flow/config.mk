# Chimaera-ECC flow settings

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = chimaera_ecc
export PLATFORM    = ihp-sg13g2

# Sources
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Memory macros
SRAM     = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners: setup at slow, hold at both
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Sizing
# The kit gives nearly every drive strength a footprint of its own, so the platform's footprint
# matching forbids almost all upsizing. Nothing is routed while the flow sizes cells.
override export MATCH_CELL_FOOTPRINT = 0

# Synthesis
# The area script maps for delay on this kit, and the default one leaves slow logic.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7000
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL ?= 0
export VERILOG_TOP_PARAMS ?=

# Floorplan
export DIE_AREA  = 0 0 2361.6 1523.34
export CORE_AREA = 9.6 11.34 2352.0 1512.0
export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/halos.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/supply_pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Release 1.3's placement additions, off by default: the SRAM output registers at their pins
# (flow/sram_registers.tcl), shared tie cells (flow/tie_share.tcl), the spare modules
# (flow/spare_cells.tcl) and placement repair to 1.2 ns of transition (flow/pre_resize.tcl). With
# them, run r38's clock tree stage built deeper trees and lost setup, for a cause not yet found, so
# main builds release 1.2's placement with RELEASE_1V3=0.
export RELEASE_1V3 ?= 0

# Placement
# Every pin is fixed where release 1.1 has it, from the DEF that scripts/write_pin_def.tcl wrote
# from that release's final database. flow/pins.tcl made that placement.
export PIN_DEF = $(PROJECT_DIR)/constraints/chimaera_ecc_pins.def
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_fixed.tcl
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
ifeq ($(RELEASE_1V3),1)
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
endif
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 0.05
export SKIP_REPORT_METRICS ?= 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/connect_supplies.tcl
# The incremental reroute after the repairs at global route did not converge with this grid. The
# clock tree stage therefore routes globally and repairs on those parasitics (flow/post_cts.tcl),
# this stage routes the repaired design from scratch, and flow/eco.tcl repairs what is left on the
# routed layout.
export SKIP_INCREMENTAL_REPAIR = 1

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too. Timing is repaired in POST_CTS_TCL, after
# the constraints are read again with the tree built, because the port budgets follow the tree.
# The tree's wires keep the default width and spacing. With the doubled rule the global route of
# the built tree did not converge at the pin channels' mouths. CTS_ARGS replaces the flow's own
# arguments, so the cluster size, diameter and buffer distance are repeated here. The leaves are
# sg13g2_buf_4 and the trunks get a buffer every 600 um, where the wire adds about 10 ps to a
# stage of 100 to 140 ps (physical design, section "Clock tree of release 1.2"). Dummy loads are
# left out, because they spent 2.9 mW on evening out leaf delays.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 600
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 600 -apply_ndr none \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_DIR)/macro_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Detailed route and fill
# Decap cells stay out of the fill, because the static IR analysis and the supply budget count no decap.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
