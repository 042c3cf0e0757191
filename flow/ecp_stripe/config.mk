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

# Stop detailed routing after ten iterations
# From the eighth iteration on, 75 markers stayed where they were: pins on the east edge, a crowded corner of the
# configuration station and the clock gates of the candidate queue. The ECO's route tries them again, and sign-off
# lists any that remain.
export DETAILED_ROUTE_END_ITERATION = 10

# Leave out the antenna repair after detailed routing
# Each of the flow's rounds routes again for up to ten iterations, and three rounds took 80 minutes in run
# stripe-12. The ECO stage repairs antennas after its own route, but on this stripe its repair is left out (below),
# so the antenna repair before global routing and the diodes beside the inputs are all the stripe gets.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Trim the pins in the ECO stage, but leave its repair out
# On this stripe the ECO's detailed routing rerouted nearly every net (16,305 markers after its first pass, 4,446
# after its fourth, at 10 to 15 minutes a pass), where the top's ECO starts at a few hundred. Until the cause is
# found, the stripe is finished from its own routing and its timing misses stand in the pending list.
export ECO_REPAIR = 0
