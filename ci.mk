# Continuous integration

CI_OUT = build/signoff
CI_CORES ?= 8

.PHONY: ci ci-all ci-model ci-function ci-early check-floorplan-stripe

# Run the groups side by side, since the bench runs and the stripe's placement each use few cores at a time
ci:
	$(MAKE) --no-print-directory -j3 ci-all

ci-all: ci-model ci-function ci-flow ci-early check-floorplan-stripe

# Check the model and see its check fail on a broken rule
ci-model:
	python3 model/check_model.py --cases tests/cases
	mkdir -p build
	! python3 model/check_model.py --break tie > build/ci_model_broken.log 2>&1
	@echo "ci-model: the model check fails as it should with the tie rule broken"

# Run lint, the testbench, coverage and the mutants
ci-function:
	signoff run signoff/gundi_ecp.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(CI_OUT)/gundi_ecp.function
	signoff run signoff/ecp_stripe.toml --only lock,design,bench,coverage -j $(CI_CORES) --out $(CI_OUT)/ecp_stripe.function

# Judge the constraints of the placed stripe and of the synthesised top
# The top is synthesised against stripe views written from the stripe's clock tree, because CI does not route.
ci-early: ci-flow
	signoff run signoff/ecp_stripe.toml --early $(STRIPE_RESULTS)/3_place.odb --out $(CI_OUT)/ecp_stripe.early
	$(MAKE) --no-print-directory stripe-views-cts
	$(TOP) synth
	signoff run signoff/gundi_ecp.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/gundi_ecp.early

# Hold the placed stripe to the floorplan and scan targets
check-floorplan-stripe: ci-flow
	$(STRIPE) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan
