# gundi_ecp ECO configuration

# Synthesise the patched copies with the top's own settings, against release 1.1's stripe views
include flow/gundi_ecp/config.mk

STRIPE_VIEWS = build/flow/results/ihp-sg13g2/ecp_stripe/base
export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(DESIGN_NAME) --rtl build/eco/src/rtl $(HARD_BLOCKS:%=--block %))
