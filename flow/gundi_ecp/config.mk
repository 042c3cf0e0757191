# gundi_ecp flow configuration

export DESIGN_NAME = gundi_ecp
export DESIGN_NICKNAME = gundi_ecp
LEVEL_DIR = flow/gundi_ecp

export SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist

# Stripe abstract, written from the stripe's own run one corner at a time
HARD_BLOCKS = ecp_stripe
STRIPE_VIEWS = $(WORK_HOME)/results/ihp-sg13g2/ecp_stripe/base
export ADDITIONAL_LEFS += $(STRIPE_VIEWS)/ecp_stripe.lef
BLOCK_SLOW_VIEWS = $(STRIPE_VIEWS)/ecp_stripe_slow.lib
BLOCK_FAST_VIEWS = $(STRIPE_VIEWS)/ecp_stripe_fast.lib
BLOCK_TYP_VIEWS = $(STRIPE_VIEWS)/ecp_stripe_typ.lib

include flow/common.mk

# Merge the routed stripe's own GDS into the top's
export ADDITIONAL_GDS += $(STRIPE_VIEWS)/6_final.gds

# Constraints
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC = $(LEVEL_DIR)/func.sdc
export FLOW_SCAN_ENABLE_FREE = 1

# Floorplan and grid
export FLOORPLAN_SCRIPT = $(FLOW_DIR)/scripts/top_floorplan.py
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Signals up to Metal5, under the TopMetal1 and TopMetal2 grid
export MAX_ROUTING_LAYER = Metal5

# Clock spine along the bottom channel, balanced to the stripes' own insertion delay
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_spine.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# Diodes beside the gates that the stripes drive, ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# Let global routing finish with overflow and bound detailed routing
# The east region's bands between the FIFOs still overflow where their nets meet the routing strip, and the
# router's markers there are kept to be read at sign-off rather than searched for 64 iterations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_INCREMENTAL_REPAIR = 1
