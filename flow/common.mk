# Shared flow settings

export PLATFORM = ihp-sg13g2
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

FLOW_DIR = flow
export WORK_HOME ?= build/flow
export NUM_CORES ?= 8

# RTL
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(DESIGN_NAME) $(HARD_BLOCKS:%=--block %))

# Kit SRAM views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(CELL_VIEWS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib) $(BLOCK_FAST_VIEWS)
export TYP_LIB_FILES = $(CELL_VIEWS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib) $(BLOCK_TYP_VIEWS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Macros named in a Liberty file are read as black boxes, not from the RTL.
export ADDITIONAL_LIBS = $(filter-out $(CELL_VIEWS)/%,$(SLOW_LIB_FILES))

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Floorplan
export REMOVE_ABC_BUFFERS = 1
# The stripe's core is sized for 52.9% of its cells and SRAMs with scan and ties, which keeps its die within the
# goal of 1,876,000 um2 (52% gave 1380.48 um x 1379.70 um once the control vote's 229 flops were in).
export OUTLINE_UTILIZATION = 52.9
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/cut_rows.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_objects.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_placement.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supplies.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = *reset_release/* *reset_sync/*

# Placement
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_layers.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
