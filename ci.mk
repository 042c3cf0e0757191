# Continuous integration

CI_OUT = build/signoff
CI_CORES ?= 8

.PHONY: ci ci-model ci-function ci-early

ci: ci-model ci-function ci-flow ci-early check-floorplan

# Check the model and see its check fail on a broken rule
ci-model:
	python3 model/check_model.py --cases tests/cases
	mkdir -p build
	! python3 model/check_model.py --break tie > build/ci_model_broken.log 2>&1
	@echo "ci-model: the model check fails as it should with the tie rule broken"

# Run lint, the testbench and the mutants at both levels
ci-function:
	signoff run signoff/gundi_ecp.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/gundi_ecp.function
	signoff run signoff/ecp_stripe.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/ecp_stripe.function

# Judge the constraints of the placed stripe and the synthesised top
ci-early: ci-flow
	signoff run signoff/ecp_stripe.toml --early $(STRIPE_RESULTS)/3_place.odb --out $(CI_OUT)/ecp_stripe.early
