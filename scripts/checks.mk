# Project checks outside signoff

CHECK_RESULTS = $(WORK_HOME)/results/ihp-sg13g2
CHECK_CASE ?= edges

# Flush the newest database of each level: final, else after the clock tree, else placed
# With none of them the final database is named, so that the check fails on the missing file.
scan_stages = 6_final 4_cts 3_place
scan_found = $(firstword $(wildcard $(foreach stage,$(scan_stages),$(CHECK_RESULTS)/$(1)/base/$(stage).odb)))
scan_database = $(or $(call scan_found,$(1)),$(CHECK_RESULTS)/$(1)/base/6_final.odb)
STRIPE_SCAN_DB ?= $(call scan_database,ecp_stripe)
TOP_SCAN_DB ?= $(call scan_database,gundi_ecp)

.PHONY: checks check-latency check-x check-scan check-scan-stripe check-scan-top check-cells

checks: check-latency check-x check-scan check-cells

check-latency:
	python3 scripts/check_latency.py --case $(CHECK_CASE)

check-x:
	python3 scripts/check_x.py --case $(CHECK_CASE)

check-scan: check-scan-stripe check-scan-top

check-scan-stripe:
	python3 scripts/check_scan.py $(STRIPE_SCAN_DB) ecp_stripe

check-scan-top:
	python3 scripts/check_scan.py $(TOP_SCAN_DB) gundi_ecp --block ecp_stripe=$(STRIPE_SCAN_DB)

# Count hold and tie cells in the final netlists, with release 1.1's bound on the stripe's hold cells
check-cells:
	python3 scripts/check_cells.py
