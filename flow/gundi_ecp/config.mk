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

# Constraints
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC = $(LEVEL_DIR)/func.sdc
export FLOW_SCAN_ENABLE_FREE = 1

# Floorplan and grid
export FLOORPLAN_SCRIPT = $(FLOW_DIR)/scripts/top_floorplan.py
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Signals up to Metal5, under the TopMetal1 and TopMetal2 grid
export MAX_ROUTING_LAYER = Metal5
