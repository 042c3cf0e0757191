# gundi-ecp build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

STRIPE_CORES ?= 8
TOP_CORES ?= 4

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
STRIPE = $(ORFS) DESIGN_CONFIG=flow/ecp_stripe/config.mk NUM_CORES=$(STRIPE_CORES)
TOP = $(ORFS) DESIGN_CONFIG=flow/gundi_ecp/config.mk NUM_CORES=$(TOP_CORES)

STRIPE_RESULTS = build/flow/results/ihp-sg13g2/ecp_stripe/base
STRIPE_VIEWS = $(STRIPE_RESULTS)/ecp_stripe.lef

.PHONY: stripe-synth stripe-floorplan stripe-place stripe-cts stripe-grt stripe-route stripe-final stripe-views stripe-views-cts
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: ci-flow check-floorplan cases model-check clean-stripe clean-top

# Stripe stages
stripe-synth:
	$(STRIPE) synth

stripe-floorplan:
	$(STRIPE) floorplan

stripe-place:
	$(STRIPE) place

stripe-cts:
	$(STRIPE) cts

stripe-grt:
	$(STRIPE) grt

stripe-route:
	$(STRIPE) route

# Routed stripe with its GDS
stripe-final:
	$(STRIPE) finish

$(STRIPE_RESULTS)/4_cts.odb:
	$(STRIPE) cts

$(STRIPE_RESULTS)/6_final.odb $(STRIPE_RESULTS)/6_final.gds:
	$(STRIPE) finish

# Hand-off views from the routed stripe, one corner to a session
# With several corners loaded, every view gets the slow corner's clock-to-output and hides hold at the top.
# Netlist, SPEF and SDC are the flow's own 6_final files beside them.
stripe-views: $(STRIPE_VIEWS)

$(STRIPE_VIEWS): $(STRIPE_RESULTS)/6_final.odb
	for corner in slow typ fast; do \
	  $(STRIPE) CORNERS=$$corner RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  test $(STRIPE_RESULTS)/ecp_stripe_$$corner.lib -nt $(STRIPE_RESULTS)/6_final.odb || exit 1; \
	done
	ls -l $(STRIPE_RESULTS)/ecp_stripe.lef $(STRIPE_RESULTS)/ecp_stripe_*.lib $(STRIPE_RESULTS)/6_final.v \
	  $(STRIPE_RESULTS)/6_final.spef $(STRIPE_RESULTS)/6_final.sdc $(STRIPE_RESULTS)/6_final.gds

# Early views from the stripe's clock tree, so that the top can be placed before the stripe is routed
# A placed database has no tree yet, and its abstract then carries the unbuffered clock net as a 5 to 9 ns
# insertion delay, which the top would read as real.
stripe-views-cts: $(STRIPE_RESULTS)/4_cts.odb
	for corner in slow fast typ; do \
	  $(STRIPE) ABSTRACT_SOURCE=4_cts CORNERS=$$corner do-generate_abstract || exit 1; \
	done

# Top stages, on the stripe's views
top-synth: $(STRIPE_VIEWS)
	$(TOP) synth

top-floorplan: $(STRIPE_VIEWS)
	$(TOP) floorplan

top-place: $(STRIPE_VIEWS)
	$(TOP) place

top-cts: $(STRIPE_VIEWS)
	$(TOP) cts

top-grt: $(STRIPE_VIEWS)
	$(TOP) grt

top-route: $(STRIPE_VIEWS)
	$(TOP) route

# Routed top, its GDS merged with the stripe's
top-final: $(STRIPE_VIEWS) $(STRIPE_RESULTS)/6_final.gds
	$(TOP) finish

# CI: the stripe through placement, then its constraints by mode, macros and supplies
ci-flow:
	$(STRIPE) place
	$(STRIPE) run RUN_SCRIPT=flow/scripts/flow_checks.tcl CHECK_SDC=flow/ecp_stripe/func.sdc RUN_LOG_NAME_STEM=flow_checks_func
	$(STRIPE) run RUN_SCRIPT=flow/scripts/flow_checks.tcl CHECK_SDC=flow/ecp_stripe/shift.sdc RUN_LOG_NAME_STEM=flow_checks_shift

# Floorplan and scan targets of both placed levels
check-floorplan:
	$(STRIPE) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan
	$(TOP) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

# Model
cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_model.py

clean-stripe:
	$(STRIPE) clean_all

clean-top:
	$(TOP) clean_all

# Project checks and continuous integration
include scripts/checks.mk scripts/timing.mk ci.mk
