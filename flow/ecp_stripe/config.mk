# ecp_stripe flow configuration

export DESIGN_NAME = ecp_stripe
export DESIGN_NICKNAME = ecp_stripe
LEVEL_DIR = flow/ecp_stripe

export SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include flow/common.mk

# Constraints
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC = $(LEVEL_DIR)/func.sdc
export FLOW_SCAN_ENABLE_FREE = 1

# Floorplan and grid
export FLOORPLAN_SCRIPT = $(FLOW_DIR)/scripts/stripe_floorplan.py
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Signals stay below the grid on Metal5 and TopMetal1
export MAX_ROUTING_LAYER = Metal4

# Diodes beside the inputs, ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# Leave out the repair after global routing, whose hold pass ran for over 17 minutes without progress
# (RSZ, -0.273 ns on a scan input of u_line_buffer); hold is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
