# gundi_ecp ECO configuration

# Synthesise the patched copies with the top's own settings, against release 1.1's stripe views
include flow/gundi_ecp/config.mk

STRIPE_VIEWS = build/flow/results/ihp-sg13g2/ecp_stripe/base
export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(DESIGN_NAME) --rtl build/eco/src/rtl $(HARD_BLOCKS:%=--block %))

# The ECO's own repair settings (eco/eco_route.tcl), apart from the released flow's ECO_* settings
# Setup margin: sign-off asks for release 1.1's 0.649 ns at the slow corner less 0.05 ns, and the repair times the new
# cells from placement estimates before they are routed. Hold margin: release 1.1's 0.098 ns at the typical corner
# less 0.05 ns is the tightest hold goal, and the session times only the slow and fast corners.
export ECO12_SETUP_MARGIN = 0.8
export ECO12_HOLD_MARGIN = 0.07
# A new load farther than this (um) from its released driver gets a buffer of its own. Of the 1,081 released nets
# that feed new cells in a trial, 688 had a new load farther than 40 um, 315 farther than 150 um and 108 farther
# than 300 um: the head queue's selects join registers that stand far apart.
export ECO12_LOAD_BUFFER_REACH = 300
# Setup margin of the repair on sign-off's extraction of the routed ECO (eco/eco_timing.tcl), which reads the wires
# as sign-off does and keeps 0.1 ns for the reroute of the nets it changes
export ECO12_ROUTED_SETUP_MARGIN = 0.7
