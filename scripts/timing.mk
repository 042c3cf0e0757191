# Flat timing, clock tree and utilization checks

TIMING_STRIPE_ODB ?= $(STRIPE_RESULTS)/6_final.odb
TIMING_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TIMING_THREADS ?= 3
TIMING_ARGS ?=

# Sign-off's extraction of each level at the slow and the fast corner, given as CORNER=FILE
TIMING_STRIPE_SPEF ?= slow=$(STRIPE_PARASITICS)/slow_1p08V_125C.spef fast=$(STRIPE_PARASITICS)/fast_1p32V_m40C.spef
TIMING_TOP_SPEF ?= slow=$(TOP_PARASITICS)/slow_1p08V_125C.spef fast=$(TOP_PARASITICS)/fast_1p32V_m40C.spef
TIMING_SPEF_FILES = $(foreach given,$(TIMING_STRIPE_SPEF) $(TIMING_TOP_SPEF),$(lastword $(subst =, ,$(given))))

TIMING_VIEWS = --stripe-odb $(TIMING_STRIPE_ODB) --top-odb $(TIMING_TOP_ODB) $(TIMING_STRIPE_SPEF:%=--stripe-spef %) \
  $(TIMING_TOP_SPEF:%=--top-spef %) --threads $(TIMING_THREADS)

.PHONY: flat-timing check-clock-tree check-utilization

# Time both levels flat in each mode, setup and hold at both corners
# Release 1.1 keeps 0.25 ns of setup slack, and hold no worse than release 1.0's 0.045 ns.
FLAT_TIMING_LIMITS ?= --min-setup-slack 0.25 --min-hold-slack 0.045

flat-timing: $(TIMING_SPEF_FILES)
	python3 scripts/flat_timing.py $(TIMING_VIEWS) $(FLAT_TIMING_LIMITS) $(TIMING_ARGS)

# Measure insertion delay and skew over every register of both levels
# Release 1.1's targets: 0.25 ns inside each stripe, 0.55 ns over both levels at the slow corner and 0.45 ns at the
# fast one, with no more insertion delay than release 1.0's 4.44 ns.
CLOCK_TREE_LIMITS ?= --latency-limit 4.44 --skew-limit 0.55 --fast-skew-limit 0.45 --stripe-skew-limit 0.25

check-clock-tree: $(TIMING_SPEF_FILES)
	python3 scripts/check_clock_tree.py $(TIMING_VIEWS) $(CLOCK_TREE_LIMITS) $(TIMING_ARGS)

# Check the stripe's starting utilization at its floorplan, and the channel widths
TIMING_STRIPE_FLOORPLAN_ODB ?= $(STRIPE_RESULTS)/2_floorplan.odb

check-utilization:
	python3 scripts/check_utilization.py --stripe-odb $(TIMING_STRIPE_FLOORPLAN_ODB) --top-odb $(TIMING_TOP_ODB) $(TIMING_ARGS)

# Write the supply feed points of both levels from the top's grid
.PHONY: power-sources
power-sources:
	openroad -python -exit scripts/power_sources.py $(TOP_RESULTS)/6_final.odb signoff/gundi_ecp.power.toml \
	  signoff/ecp_stripe.power.toml
