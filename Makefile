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

.PHONY: stripe-synth stripe-floorplan stripe-place stripe-cts stripe-views
.PHONY: top-synth top-floorplan top-place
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

$(STRIPE_RESULTS)/4_cts.odb:
	$(STRIPE) cts

# Write the stripe's abstract once its clock tree is built, one corner to a session
# A placed database has no tree yet, and its abstract then carries the unbuffered clock net as a 5 to 9 ns
# insertion delay, which the top would read as real.
stripe-views: $(STRIPE_VIEWS)

$(STRIPE_VIEWS): $(STRIPE_RESULTS)/4_cts.odb
	for corner in slow fast typ; do \
	  $(STRIPE) ABSTRACT_SOURCE=4_cts CORNERS=$$corner do-generate_abstract || exit 1; \
	done

# Top stages, on the stripe's abstract
top-synth: $(STRIPE_VIEWS)
	$(TOP) synth

top-floorplan: $(STRIPE_VIEWS)
	$(TOP) floorplan

top-place: $(STRIPE_VIEWS)
	$(TOP) place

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
