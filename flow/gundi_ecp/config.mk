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

# FIFO cells into their own bands, then scan stitching
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl

# Clock spine along the bottom channel, balanced to the stripes' own insertion delay
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_spine.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# Region trees from buf_2 to buf_8, their leaves balanced by size as in the stripe
# The tree builder made every region buffer a buf_16 in run top-25 (526 of them, 15.21 mW of clock power).
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_DIAMETER = 100
export CLOCK_BALANCE_LEAVES = 0.95 0.03 0.2 sg13g2_buf_2 10
export ECO_CLOCK_BALANCE_LEAVES = 0.97 0.02 0.2 sg13g2_buf_2 12

# Make a clock leaf later in the ECO only while the paths that its registers launch keep 0.4 ns of setup slack after
# the step (flow/scripts/clock_balance.tcl): the ECO's setup margin of 0.3 ns and 0.1 ns for its reroute. In run
# top-28 the ECO's balance delayed a leaf of u_lane_align by 0.31 ns, and its path into u_fifo2 read +0.051 ns at
# sign-off. The balance at the tree has no guard, as in the stripe (flow/ecp_stripe/config.mk).
export ECO_CLOCK_BALANCE_SETUP_GUARD = 0.4

# Let the guard weigh the paths that a leaf's registers capture as well (flow/scripts/clock_balance.tcl)
# In run top-29 the guard held 9 of the east region's leaves up to 0.264 ns early, among them the leaf of
# u_fifo2/frontier_lead[1], whose captured path from u_lane_align/stripe_frontier_tag[5] then missed setup at
# sign-off by 0.599 ns with its capture clock 0.56 ns before the launch.
export ECO_CLOCK_BALANCE_CAPTURE_AWARE = 1

# Strengthen the slow stages of the paths under 0.3 ns of setup slack in the ECO's first and last passes, where the
# transition passes 0.3 ns (flow/scripts/eco.tcl, TOP_ECO_PASSES in the Makefile). Timed in a session on run top-29's final
# database and sign-off's extraction, before any reroute, this sized 4 stages and buffered 6 on the five failing
# paths from u_lane_align/stripe_frontier_tag[5], and took the worst slack from -0.60 to -0.37 ns while the gates
# still drove their old wires.
export ECO_STRENGTHEN = 0.3 0.3 50

# Diodes beside the gates that the stripes drive, ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# Leave out the flow's repair on the global routes
# With both corners loaded it sees hold misses of about 2.6 ns on every crossing between core_clk and axi_clk
# (see post_cts.tcl), and its delay cells would fail setup at the slow corner. Setup is repaired in the global
# routing hook, and sign-off times each corner alone.
export SKIP_INCREMENTAL_REPAIR = 1

# Repair setup and capacitance with margins, for the wire that routing adds
# Run top-18 missed setup by 0.070 ns at sign-off on u_fifo0's input compare after one ECO round, and the FIFO0
# SRAM's B_DOUT[0] carried 65.4 fF against 64 fF.
export SETUP_SLACK_MARGIN = 0.15
export CAP_MARGIN = 10

# Balance the clock taps again in the ECO stage, on sign-off's extraction of the routed top
# Routing moved u_stripe3's clock pin 0.255 ns behind the other stripes in run top-20.
export ECO_PRE_REPAIR_TCL = $(LEVEL_DIR)/clock_rebalance.tcl

# Take out local chains of buffers that only add delay, ahead of the ECO's repair (flow/scripts/eco.tcl)
# The setup repair in the global routing hook left 35 unit buffers in series within 52 um on one net of u_fifo2 in
# run top-22, and sign-off read -0.072 ns through them.
export ECO_REMOVE_LOCAL_CHAINS = 1

# Repair hold to 0.1 ns in the ECO
# At 0.05 ns, four AXI inputs that the ECO's shift-mode pass left at +0.05 ns read -0.021 ns at sign-off after the
# passes that followed were routed (run top-22).
export ECO_HOLD_MARGIN = 0.1

# Repair setup to 0.3 ns in the ECO's first pass, to keep release 1.1's 0.25 ns of setup slack
export ECO_SETUP_MARGIN = 0.3
