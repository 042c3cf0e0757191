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

# Longest wire between repeaters, in um, at placement and before global routing
# A Metal3 wire of 663 um into the smallest scan input broke the antenna ratio at 303 against 200 (run stripe-16),
# so 400 um stays near 183. At 300 um placement added 2,325 repeaters on 1,172 nets (run stripe-18), and they
# crowded the offset map's east end.
export MAX_WIRE_LENGTH = 400

# Placement density
# The stripe's cells fill about 41% of the rows. At the flow's 0.60 the cells beside the offset map's east end
# reached 90% to 110% of their area after repair and hold buffering (runs stripe-16 and stripe-18), and global
# routing overflowed there.
export PLACE_DENSITY = 0.50

# Clock nets on the default rule, since the tree's double spacing left marker clusters and shorts beside the gates
export CLOCK_DEFAULT_RULE = 1

# The clock tree's balance across the maps
# In run stripe-19 the stripe spread its registers over 0.954 ns at the slow corner (0.826 ns on placement estimates
# at the tree), against 0.7 ns of skew for both levels together. The latest were behind buffers put at the offset
# map's end after the tree was balanced; the earliest hung straight on branch nets, one buffer short of the leaves.
# On stripe-19's placement, at the tree and on placement estimates (records in runs/stripe_clock.rst):
# - clock gates split and moved to their registers' side of the maps (pre_cts.tcl): 0.519 ns;
# - and delay chains shortened in front of late branches: 0.514 ns, 0.336 ns between the first and last percentile;
# - and a buffer for every register on a branch net: 0.432 ns.
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CLOCK_TRIM_CHAINS = 1
export CLOCK_FAR_REGISTER = 0

# Clock buffers by load, leaves balanced by size
# Left to itself the tree builder made every clock buffer a buf_16 (2,018 of them in run stripe-22, 32.86 mW of the
# stripe's 67.86 mW), where leaf nets carry about 40 fF. With buf_2, buf_4 and buf_8 it builds the tree from buf_8,
# clusters of up to 100 um take 300 leaves out, and its dummy loads are left out. The leaves are then sized down, or
# given a buffer in front, until their registers arrive within 0.03 ns of the 95th percentile (flow/scripts/
# clock_balance.tcl). On stripe-22's placement, at the tree and on placement estimates, the registers then spread
# over 0.304 ns at the slow corner (0.143 ns between the first and last percentile), against 0.432 ns, and the
# tree's power at the typical corner with default activity fell from 38.0 to 16.1 mW (runs/stripe_clock_1_1.rst).
# A buffer every 150 um in place of 100 um took 0.17 ns of insertion delay out at the tree on stripe-23's placement,
# but once routed (run stripe-24) its leaves arrived over 0.74 ns against stripe-23's 0.43 ns, so the trunk keeps a
# buffer every 100 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load
export CLOCK_BALANCE_LEAVES = 0.95 0.03 0.2 sg13g2_buf_2 10

# Diodes beside the inputs and the output ports' buffers, ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# Stop detailed routing after ten iterations
# From the eighth iteration on, 75 markers stayed where they were: pins on the east edge, a crowded corner of the
# configuration station and the clock gates of the candidate queue. The ECO's route tries them again, and sign-off
# lists any that remain.
export DETAILED_ROUTE_END_ITERATION = 10

# Repair with margins under the limits, since the stripe is finished without a repair after routing
# In run stripe-13 the flow's last repair, on the global routes, left unit-drive cells on 0.35 to 0.48 pF of routed
# wire round the SRAMs: sign-off read 4.01 ns of slew against 2.5 ns and 484 fF against 300 fF. Setup read -1.92 ns
# at global route, -2.22 ns in the flow's final report and -3.11 ns at sign-off, and hold at the table SRAM's data
# pins fell from the flow's margin of +0.05 ns to -0.087 ns at the fast corner.
export SLEW_MARGIN = 40
export CAP_MARGIN = 25
export SETUP_SLACK_MARGIN = 0.3

# Hold margin from the flow's estimate against sign-off, endpoint by endpoint (runs/hold_margins.rst)
# On stripe-22 the tree's placement estimate was at most 0.090 ns above sign-off's slack for endpoints under 0.25 ns,
# and 0.075 ns at the 99th percentile. The margin of 0.15 ns used before put a hold cell on most scan links, which
# meet hold at sign-off by about 0.12 ns without one.
export HOLD_SLACK_MARGIN = 0.10

# Repair antennas after global routing with a margin, and once more after detailed routing
# Run stripe-13 had only the flow's repair on the global routes and no round after detailed routing, and sign-off
# found 84 nets over the ratio (worst 315 against 200). The hook repairs with 30% margin on the global routes, and
# one round after detailed routing (up to ten more router passes, about 25 minutes in run stripe-12) takes what
# is left.
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Repair the routed stripe in the ECO stage, on sign-off's extraction, and route the router's marker nets again
# A repair with 10% margins changed 38 cells and 85 nets in run stripe-15, and the ECO's router then spent about 30
# minutes on one net in each of its guide-tile passes; that stall is found and fixed in flow/scripts/eco.tcl (long
# guides cut, far resizes undone, wires stripped after the incremental global route), and on stripe-15's databases
# the ECO with its repair then ended at 1 marker in 72 minutes. From run stripe-19 the repair is on: the detours
# that global routing took round the offset map's east end left nets of 0.4 to 0.5 pF on unit buffers, and the
# flow's timing at global routing read -1.56 ns.
export ECO_REPAIR = 1

# Repair setup to 0.3 ns in the ECO, on sign-off's extraction
# At the ECO's former 0.05 ns, run stripe-23 left u_peak_detect/maximum_chain[1] at +0.09 ns: an a21oi_2 on 0.365 pF
# of wire to its repeater took 1.85 ns.
export ECO_SETUP_MARGIN = 0.3

# Repair hold to 0.10 ns in the ECO, on sign-off's extraction
# At the script's 0.05 ns run stripe-23 ended at +0.060 ns at sign-off's fast corner, under release 1.0's +0.094 ns.
# With the constraints read after the parasitics the ECO's slack equals sign-off's (runs/hold_margins.rst). At
# 0.12 ns run stripe-24 ended with 1,697 hold cells.
export ECO_HOLD_MARGIN = 0.10

# Balance the clock leaves again in the ECO, on sign-off's extraction (flow/ecp_stripe/eco_clock.tcl)
# Both balancing steps keep each leaf's output slew under 0.2 ns at the slow corner. The typical corner's slew is 0.60
# to 0.66 times the slow one's, and with 0.3 ns run stripe-23 had 914 clock pins over sign-off's 150 ps at the
# typical corner (at most 187 ps).
export ECO_PRE_REPAIR_TCL = $(LEVEL_DIR)/eco_clock.tcl
export ECO_CLOCK_BALANCE_LEAVES = 0.97 0.02 0.2 sg13g2_buf_2 12

# Make a clock leaf later in the ECO only while the paths that its registers launch keep 0.3 ns of setup slack after
# the step, the ECO's own setup margin (flow/scripts/clock_balance.tcl). In a trial of both ECO passes on run
# stripe-25's databases, 0.4 ns held the leaf of u_line_buffer/g_position[33] 0.27 ns early, since its registers
# launch the path into u_peak_detect/maximum_chain[1], and the registers spread over 0.355 ns; 0.3 ns let it take one
# delay step, for 0.255 ns on the same extraction. The balance at the tree has no guard: there, ahead of the tree's
# repair and on placement estimates, a guard of 0.5 ns held 14 leaves up to 0.37 ns early, and the hold repair after
# global routing then added 370 hold cells, against 3 in run stripe-25.
export ECO_CLOCK_BALANCE_SETUP_GUARD = 0.3
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_ANTENNA_ROUNDS = 1
export ECO_REROUTE_MARKERS = 1
