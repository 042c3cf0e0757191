# Hand-off views and feedthrough check

HANDOFF_DIR ?= build/handoff
FEEDTHROUGH_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb

.PHONY: check-feedthroughs handoff

# Check that the four stripe instances share one master and place every bus pin alike
check-feedthroughs:
	openroad -python -no_splash -exit scripts/check_feedthroughs.py $(FEEDTHROUGH_TOP_ODB)

# Copy one level's views, each under the level's name, from its results and its parasitics
# Each corner's Liberty file goes out beside the SPEF file that it was written on, sign-off's extraction of that
# corner. The views are gathered beside the hand-off folder first, so that a failed copy leaves no partial hand-off
# behind. The views targets have already failed on a Liberty file older than its database or its parasitics.
HANDOFF_STAGING = $(HANDOFF_DIR).new

define handoff_copy
cp -p $(2)/6_final.gds $(HANDOFF_STAGING)/$(1).gds
cp -p $(2)/$(1).lef $(HANDOFF_STAGING)/$(1).lef
cp -p $(2)/$(1)_slow.lib $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib $(HANDOFF_STAGING)/
cp -p $(2)/6_final.v $(HANDOFF_STAGING)/$(1).v
cp -p $(3)/slow_1p08V_125C.spef $(HANDOFF_STAGING)/$(1)_slow.spef
cp -p $(3)/typ_1p20V_25C.spef $(HANDOFF_STAGING)/$(1)_typ.spef
cp -p $(3)/fast_1p32V_m40C.spef $(HANDOFF_STAGING)/$(1)_fast.spef
cp -p flow/$(1)/func.sdc $(HANDOFF_STAGING)/$(1)_func.sdc
cp -p flow/$(1)/shift.sdc $(HANDOFF_STAGING)/$(1)_shift.sdc
endef

# Collect the stripe's views and the top's into one folder
handoff: check-feedthroughs $(STRIPE_VIEWS) $(TOP_VIEWS) $(STRIPE_SPEF) $(TOP_SPEF) \
  $(STRIPE_RESULTS)/6_final.gds $(STRIPE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v
	rm -rf $(HANDOFF_STAGING)
	mkdir -p $(HANDOFF_STAGING)
	@echo "handoff: ecp_stripe from $(STRIPE_RESULTS) and $(STRIPE_PARASITICS)"
	$(call handoff_copy,ecp_stripe,$(STRIPE_RESULTS),$(STRIPE_PARASITICS))
	@echo "handoff: gundi_ecp from $(TOP_RESULTS) and $(TOP_PARASITICS)"
	$(call handoff_copy,gundi_ecp,$(TOP_RESULTS),$(TOP_PARASITICS))
	cd $(HANDOFF_STAGING) && for file in *; do test -s $$file || { echo "handoff: $$file is empty" >&2; exit 1; }; done
	cd $(HANDOFF_STAGING) && sha256sum * > SHA256SUMS
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGING) $(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)
	@echo "handoff: $$(ls $(HANDOFF_DIR) | grep -vc SHA256SUMS) views in $(HANDOFF_DIR)"
