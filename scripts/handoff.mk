# Hand-off views and feedthrough check

HANDOFF_DIR ?= build/handoff
FEEDTHROUGH_TOP_ODB ?= $(ECO_RESULTS)/6_final.odb

.PHONY: check-feedthroughs handoff

# Check that the four stripe instances share one master and place every bus pin alike
check-feedthroughs:
	openroad -python -no_splash -exit scripts/check_feedthroughs.py $(FEEDTHROUGH_TOP_ODB)

# Parasitics of each corner that sign-off times, written by its own run of each level
# They are never rebuilt here, because a sign-off run empties its whole out folder first.
SIGNOFF_SPEF = slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef
STRIPE_SIGNOFF_SPEF = $(addprefix $(SIGNOFF_OUT)/ecp_stripe/parasitics/,$(SIGNOFF_SPEF))
TOP_SIGNOFF_SPEF = $(addprefix $(SIGNOFF_OUT)/gundi_ecp_eco/parasitics/,$(SIGNOFF_SPEF))

$(STRIPE_SIGNOFF_SPEF): $(STRIPE_RESULTS)/6_final.odb
	@echo "handoff: $@ is missing or older than $<; run make signoff for the stripe" >&2
	@exit 1

$(TOP_SIGNOFF_SPEF): $(ECO_RESULTS)/6_final.odb
	@echo "handoff: $@ is missing or older than $<; run make signoff for the ECO top" >&2
	@exit 1

# Copy one level's views, each under the level's name, from its results and its sign-off run
# The views are gathered beside the hand-off folder first, so that a failed copy leaves no partial hand-off behind.
# The views targets have already failed on a Liberty file older than its database.
HANDOFF_STAGING = $(HANDOFF_DIR).new

define handoff_copy
cp -p $(2)/6_final.gds $(HANDOFF_STAGING)/$(1).gds
cp -p $(2)/$(1).lef $(HANDOFF_STAGING)/$(1).lef
cp -p $(2)/$(1)_slow.lib $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib $(HANDOFF_STAGING)/
cp -p $(2)/6_final.v $(HANDOFF_STAGING)/$(1).v
cp -p $(SIGNOFF_OUT)/$(3)/parasitics/slow_1p08V_125C.spef $(HANDOFF_STAGING)/$(1)_slow.spef
cp -p $(SIGNOFF_OUT)/$(3)/parasitics/typ_1p20V_25C.spef $(HANDOFF_STAGING)/$(1)_typ.spef
cp -p $(SIGNOFF_OUT)/$(3)/parasitics/fast_1p32V_m40C.spef $(HANDOFF_STAGING)/$(1)_fast.spef
cp -p flow/$(1)/func.sdc $(HANDOFF_STAGING)/$(1)_func.sdc
cp -p flow/$(1)/shift.sdc $(HANDOFF_STAGING)/$(1)_shift.sdc
endef

# Collect the stripe's views and the ECO top's into one folder
# Release 1.2's top is the ECO's database; release 1.1's top views stay under build/flow.
handoff: check-feedthroughs $(STRIPE_VIEWS) $(ECO_VIEWS) $(STRIPE_SIGNOFF_SPEF) $(TOP_SIGNOFF_SPEF) \
  $(STRIPE_RESULTS)/6_final.gds $(STRIPE_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v
	rm -rf $(HANDOFF_STAGING)
	mkdir -p $(HANDOFF_STAGING)
	@echo "handoff: ecp_stripe from $(STRIPE_RESULTS) and $(SIGNOFF_OUT)/ecp_stripe/parasitics"
	$(call handoff_copy,ecp_stripe,$(STRIPE_RESULTS),ecp_stripe)
	@echo "handoff: gundi_ecp from $(ECO_RESULTS) and $(SIGNOFF_OUT)/gundi_ecp_eco/parasitics"
	$(call handoff_copy,gundi_ecp,$(ECO_RESULTS),gundi_ecp_eco)
	cd $(HANDOFF_STAGING) && for file in *; do test -s $$file || { echo "handoff: $$file is empty" >&2; exit 1; }; done
	cd $(HANDOFF_STAGING) && sha256sum * > SHA256SUMS
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGING) $(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)
	@echo "handoff: $$(ls $(HANDOFF_DIR) | grep -vc SHA256SUMS) views in $(HANDOFF_DIR)"
