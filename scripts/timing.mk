# Flat timing, clock tree and utilization checks

TIMING_STRIPE_ODB ?= $(STRIPE_RESULTS)/6_final.odb
TIMING_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TIMING_THREADS ?= 3
TIMING_ARGS ?=

TIMING_VIEWS = --stripe-odb $(TIMING_STRIPE_ODB) --top-odb $(TIMING_TOP_ODB) --threads $(TIMING_THREADS)

.PHONY: flat-timing check-clock-tree check-utilization

# Time both levels flat in each mode, setup and hold at both corners
flat-timing:
	python3 scripts/flat_timing.py $(TIMING_VIEWS) $(TIMING_ARGS)

# Measure insertion delay and skew over every register of both levels
check-clock-tree:
	python3 scripts/check_clock_tree.py $(TIMING_VIEWS) $(TIMING_ARGS)

# Check the stripe's starting utilization at its floorplan, and the channel widths
TIMING_STRIPE_FLOORPLAN_ODB ?= $(STRIPE_RESULTS)/2_floorplan.odb

check-utilization:
	python3 scripts/check_utilization.py --stripe-odb $(TIMING_STRIPE_FLOORPLAN_ODB) --top-odb $(TIMING_TOP_ODB) $(TIMING_ARGS)

# Write the supply feed points of both levels from the top's grid
.PHONY: power-sources
power-sources:
	openroad -python -exit scripts/power_sources.py $(TOP_RESULTS)/6_final.odb signoff/gundi_ecp.power.toml \
	  signoff/ecp_stripe.power.toml

# Place the top's off-grid Metal1 pin markers inside the kit's SRAMs, then see the check fail on a moved marker
# Sign-off keeps the kit's SRAMs whole inside the stripe at the top, where it leaves them out at their own level.
DRC_SRAM_REPORT ?= $(SIGNOFF_OUT)/gundi_ecp/drc/back.lyrdb
DRC_SRAM_RULE = metal1_pin_Offgrid
DRC_SRAM_CHECK = openroad -python -exit scripts/check_drc_srams.py

.PHONY: check-drc-srams
check-drc-srams:
	$(DRC_SRAM_CHECK) $(DRC_SRAM_REPORT) $(TIMING_TOP_ODB) $(TIMING_STRIPE_ODB) $(DRC_SRAM_RULE)
	mkdir -p build/timing
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], 'w').write(re.sub(r'<value>[^<]*', '<value>edge-pair: (10,10;10,11)/(11,10;11,11)', text, count=1))" \
	  $(DRC_SRAM_REPORT) build/timing/drc_sram_moved.lyrdb
	! $(DRC_SRAM_CHECK) build/timing/drc_sram_moved.lyrdb $(TIMING_TOP_ODB) $(TIMING_STRIPE_ODB) $(DRC_SRAM_RULE) \
	  > build/timing/drc_sram_moved.log 2>&1
	grep -q "outside every SRAM at (10.000, 10.000)" build/timing/drc_sram_moved.log
	@echo "check-drc-srams: the check fails as it should on a marker moved out of the SRAMs"
